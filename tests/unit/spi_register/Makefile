# SPI port bad case

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/rtl_periphery/unit
SEED ?= 1
VERILATOR ?= verilator
VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4

BAD := $(BUILD)/spi_register_bad

.PHONY: spi_register_bad

# Show that the bench fails on an spi_miso launched on the falling edge
spi_register_bad:
	@mkdir -p $(BAD)/rtl
	cp $(ROOT)/rtl/spi_port.sv $(BAD)/rtl/
	patch -s -d $(BAD) -p1 < $(ROOT)/tests/cases/spi_miso_falling_launch.patch
	$(VERILATOR) $(VFLAGS) --Mdir $(BAD) -o sim --top-module spi_register_tb \
	  $(ROOT)/rtl/fcsa_pkg.sv $(BAD)/rtl/spi_port.sv $(ROOT)/rtl/register_file.sv $(ROOT)/rtl/sync_2ff.sv \
	  spi_register_tb.sv > $(BAD)/build.log 2>&1
	$(BAD)/sim +seed=$(SEED) +verilator+quiet | grep -v '^- ' > $(BAD)/run.log
	@grep -E '^  (FAIL|spi_miso changed)' $(BAD)/run.log | head -n 6
	@tail -n 1 $(BAD)/run.log
	@if tail -n 1 $(BAD)/run.log | grep -Eq ' 0 failed$$'; then \
	  echo "the bench missed the falling-edge launch"; false; \
	else \
	  echo "the bench caught the falling-edge launch"; \
	fi
