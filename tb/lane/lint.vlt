`verilator_config
lint_off -rule DECLFILENAME -file "*tmr.v"
lint_off -rule DECLFILENAME -file "*sorted_list.v" -match "*list_code_*"
lint_off -rule PROCASSINIT
lint_off -rule UNUSEDSIGNAL -file "*candidate_lane.v" -match "*towers_q*"
lint_off -rule UNUSEDSIGNAL -file "*lane_array.v" -match "*object_word*"
lint_off -rule UNUSEDSIGNAL -file "*candidate_lane.v" -match "*_product*"
