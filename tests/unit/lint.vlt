`verilator_config
lint_off -file "/opt/pdk/*"
lint_off -rule UNUSEDPARAM -file "*fcsa_pkg.sv"
lint_off -rule TIMESCALEMOD
lint_off -rule SPECIFYIGN
