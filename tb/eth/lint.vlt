`verilator_config
lint_off -rule DECLFILENAME
lint_off -rule PROCASSINIT
lint_off -rule PINCONNECTEMPTY
lint_off -rule UNUSEDSIGNAL -file "*eth_mac.v" -match "*staged_words*"
lint_off -rule UNUSEDSIGNAL -file "*eth_mac.v" -match "*staged_data*"
lint_off -rule TIMESCALEMOD
lint_off -rule UNUSEDPARAM -file "*sim/*"
lint_off -rule SYNCASYNCNET -file "*eth_bench.v"
