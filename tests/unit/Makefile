# Unit benches

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/rtl_periphery/unit
SEED ?= 1
VERILATOR ?= verilator
VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4

ASYNC_FIFO_RTL := $(ROOT)/rtl/async_fifo.sv $(ROOT)/rtl/sync_2ff.sv

.PHONY: all async_fifo async_fifo_bad emu_port spi_register spi_register_bad

all: async_fifo async_fifo_bad emu_port spi_register spi_register_bad

# Build a bench, run it, and pass only on a last line that reports no failure
define run_bench
	@mkdir -p $(BUILD)/$(1)
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/$(1) -o sim --top-module $(2) $(3) > $(BUILD)/$(1)/build.log 2>&1 || (cat $(BUILD)/$(1)/build.log; false)
	$(BUILD)/$(1)/sim +seed=$(SEED) +verilator+quiet | grep -v '^- ' | tee $(BUILD)/$(1)/run.log
	@tail -n 1 $(BUILD)/$(1)/run.log | grep -Eq '^[0-9]+ passed, 0 failed$$'
endef

async_fifo:
	$(call run_bench,async_fifo,async_fifo_tb,async_fifo/async_fifo_tb.sv $(ASYNC_FIFO_RTL))

# Show that the bench fails on a FIFO whose write pointer is cleared by its own reset
async_fifo_bad:
	@mkdir -p $(BUILD)/async_fifo_bad/rtl
	cp $(ROOT)/rtl/async_fifo.sv $(BUILD)/async_fifo_bad/rtl/
	patch -s -d $(BUILD)/async_fifo_bad -p1 < $(ROOT)/tests/cases/async_fifo_pointer_reset.patch
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/async_fifo_bad -o sim --top-module async_fifo_tb \
	  async_fifo/async_fifo_tb.sv $(BUILD)/async_fifo_bad/rtl/async_fifo.sv $(ROOT)/rtl/sync_2ff.sv > $(BUILD)/async_fifo_bad/build.log 2>&1
	$(BUILD)/async_fifo_bad/sim +seed=$(SEED) +verilator+quiet | grep -v '^- ' > $(BUILD)/async_fifo_bad/run.log
	@tail -n 1 $(BUILD)/async_fifo_bad/run.log
	@if tail -n 1 $(BUILD)/async_fifo_bad/run.log | grep -Eq ' 0 failed$$'; then \
	  echo "the bench missed the pointer reset fault"; false; \
	else \
	  echo "the bench caught the pointer reset fault"; \
	fi

EMU_PORT_RTL := $(ROOT)/rtl/emu_port.sv $(ASYNC_FIFO_RTL)

emu_port:
	$(call run_bench,emu_port,emu_port_tb,emu_port/emu_port_tb.sv $(EMU_PORT_RTL))

SPI_REGISTER_RTL := $(ROOT)/rtl/fcsa_pkg.sv $(ROOT)/rtl/spi_port.sv $(ROOT)/rtl/register_file.sv $(ROOT)/rtl/sync_2ff.sv

spi_register:
	$(call run_bench,spi_register,spi_register_tb,$(SPI_REGISTER_RTL) spi_register/spi_register_tb.sv)

# Show that the SPI bench fails on a falling-edge launch of spi_miso
spi_register_bad:
	$(MAKE) -C spi_register spi_register_bad BUILD=$(BUILD)
