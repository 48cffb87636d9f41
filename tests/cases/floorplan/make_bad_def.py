#!/usr/bin/env python3
"""Bad floorplan for the floorplan check"""

# Each fault below must make scripts/check_floorplan.py fail, and
# expected_failures.txt lists the line that it prints for each.
#   pads p[1] and p[2] swapped on the south side
#   bank 5 turned upside down, so its pins face north
#   a cell placed against the south edge of bank 2
#   chain 3 ending on a synchronizer's first stage
#   chain 7 two registers longer than the others
#   one flop left without its scan twin, far east of the SPI region
#   chain 5 crossing clock domains twice, over its limit of one
#   chain 6 stepping from rx_clk straight to spi_clk
#   two wide TopMetal2 straps 3 um apart
#   signals allowed only up to Metal5
#   a core far larger than the cells need

import sys

UNITS = 1000
DIE = (0, 0, 6000, 2000)
ROW_HEIGHT = 3.78
SITE = 0.48
ROW_COUNT = 264
CORE = (500.16, 501.48, 5500.32, 501.48 + ROW_COUNT * ROW_HEIGHT)
HALO = 20.0
BANK = (416.64, 336.46)
COMMAND = (784.48, 64.36)


def dbu(value):
    return int(round(value * UNITS))


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]").replace("/", "\\/")


def main(path):
    components = []
    nets = {}
    pins = []
    blocked = []

    def place(name, master, x, y, orientation="N", status="PLACED"):
        if master.startswith("RM_"):
            width, height = BANK if "1024x32" in master else COMMAND
            blocked.append((x - HALO, y - HALO, x + width + HALO, y + height + HALO))
        components.append(f"    - {escape(name)} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orientation} ;")

    def connect(net, instance, pin):
        nets.setdefault(net, []).append(f"( {escape(instance)} {pin} )")

    # Pads
    south = [("p[0]", 1000), ("p[2]", 1081), ("p[1]", 1162), ("p[3]", 1243)]
    for port, x in south:
        pad = f"u_pad_{port.replace('[', '_').replace(']', '')}"
        place(pad, "sg13g2_IOPadIn", x, 140, "N", "FIXED")
        pins.append(port)
        connect(port, pad, "pad")
        nets[port].insert(0, f"( PIN {port} )")
    for index in range(8):
        port = f"si[{index}]"
        pad = f"g_pad_si[{index}].u_pad"
        place(pad, "sg13g2_IOPadIn", 2500 + 81 * index, 1680, "FS", "FIXED")
        pins.append(port)
        connect(port, pad, "pad")
        nets[port].insert(0, f"( PIN {port} )")
        connect(f"scan_in_{index}", pad, "p2c")

    # Clock pads
    # Every chain flop is clocked from ref_clk, except in chains 5 and 6. The
    # rx_clk flops of chain 5 hang behind a buffer, as after repair.
    for index, port in enumerate(("ref_clk", "rx_clk", "spi_clk")):
        pad = f"u_pad_{port}"
        place(pad, "sg13g2_IOPadIn", 140, 1000 + 81 * index, "W", "FIXED")
        pins.append(port)
        connect(port, pad, "pad")
        nets[port].insert(0, f"( PIN {port} )")
        connect(f"{port}_core", pad, "p2c")
    place("u_core/u_clock_reset/rx_buffer", "sg13g2_buf_4", 700, CORE[1] + ROW_HEIGHT * 8)
    connect("rx_clk_core", "u_core/u_clock_reset/rx_buffer", "A")
    connect("rx_clk_buffered", "u_core/u_clock_reset/rx_buffer", "X")
    clocks = {5: ["rx_clk_buffered", "ref_clk_core", "rx_clk_buffered"],
              6: ["ref_clk_core", "rx_clk_core", "spi_clk_core"]}

    # Banks and command memory
    row_width = 8 * BANK[0] + 6 * 40 + 80
    x = round((CORE[0] + CORE[2] - row_width) / 2 / SITE) * SITE
    for bank in range(8):
        name = f"u_core/u_bank_arbiter/g_bank[{bank}].u_stage/u_sram/u_macro"
        place(name, "RM_IHPSG13_1P_1024x32_c2_bm_bist", x, CORE[3] - BANK[1],
              "FS" if bank == 5 else "N", "FIXED")
        x += BANK[0] + (80.64 if bank == 3 else 40.32)
    place("u_core/u_command_memory/u_sram/u_macro", "RM_IHPSG13_1P_64x64_c2_bm_bist",
          CORE[2] - 20 - COMMAND[0], 900.18, "N", "FIXED")
    bank_two_x = round((CORE[0] + CORE[2] - row_width) / 2 / SITE) * SITE + 2 * (BANK[0] + 40.32)
    place("u_core/u_placement/crowded", "sg13g2_inv_1", bank_two_x + 100.32, CORE[3] - BANK[1] - ROW_HEIGHT * 2)

    # Chains
    flop_y = CORE[1] + ROW_HEIGHT * 4
    for chain in range(8):
        length = 5 if chain == 7 else 3
        net = f"scan_in_{chain}"
        for position in range(length):
            if chain == 3 and position == length - 1:
                name = "u_core/u_rx_fifo/u_write_sync/stage1_q[0]"
            else:
                name = f"u_core/u_placement/chain{chain}_q[{position}]"
            place(name, "sg13g2_sdfrbp_1", 600 + 300 * chain + 30 * position, flop_y)
            connect(clocks.get(chain, ["ref_clk_core"] * length)[position], name, "CLK")
            connect(net, name, "SCD")
            net = f"chain{chain}_{position}"
            connect(net, name, "Q")
        mux = f"u_core/g_scan_out[{chain}].u_mux/u_cell"
        place(mux, "sg13g2_mux2_1", 600 + 300 * chain + 200, flop_y + ROW_HEIGHT * 2)
        connect(net, mux, "A1")
    place("u_core/u_spi_port/plain_q", "sg13g2_dfrbp_1", 3500, flop_y)

    # Supply straps
    strap_y = 700
    special = [f"      + ROUTED TopMetal2 8000 + SHAPE STRIPE ( {dbu(1000)} {dbu(strap_y)} ) ( {dbu(1300)} * )",
               f"      NEW TopMetal2 8000 + SHAPE STRIPE ( {dbu(1000)} {dbu(strap_y + 11)} ) ( {dbu(1300)} * )"]

    rows = []
    for row in range(ROW_COUNT):
        y = CORE[1] + row * ROW_HEIGHT
        spans = [(CORE[0], CORE[2])]
        for x0, y0, x1, y1 in blocked:
            if y + ROW_HEIGHT <= y0 or y >= y1:
                continue
            spans = [piece for start, end in spans
                     for piece in ((start, min(end, x0)), (max(start, x1), end)) if piece[1] - piece[0] >= SITE]
        for start, end in spans:
            start = CORE[0] + -(-(start - CORE[0]) // SITE) * SITE
            sites = int((end - start) / SITE)
            rows.append(f"ROW ROW_{len(rows)} CoreSite {dbu(start)} {dbu(y)} "
                        f"{'FS' if row % 2 else 'N'} DO {sites} BY 1 STEP {dbu(SITE)} 0 ;")

    with open(path, "w") as out:
        out.write("# Generated by tests/cases/floorplan/make_bad_def.py\n")
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN fcsa_chip ;\n")
        out.write(f"UNITS DISTANCE MICRONS {UNITS} ;\n")
        out.write(f"DIEAREA ( {dbu(DIE[0])} {dbu(DIE[1])} ) ( {dbu(DIE[2])} {dbu(DIE[3])} ) ;\n")
        out.write("\n".join(rows) + "\n")
        out.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n")
        for port in pins:
            out.write(f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL ;\n")
        out.write("END PINS\n")
        out.write("SPECIALNETS 1 ;\n    - VDD ( * VDD ) + USE POWER\n" + "\n".join(special) + " ;\nEND SPECIALNETS\n")
        out.write(f"NETS {len(nets)} ;\n")
        for net, connections in nets.items():
            out.write(f"    - {escape(net) if not net.startswith(('p[', 'si[')) else net} {' '.join(connections)} + USE SIGNAL ;\n")
        out.write("END NETS\nEND DESIGN\n")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "tests/cases/floorplan/bad.def")
