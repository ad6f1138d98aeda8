include = ["signoff/pseq_chip.limits.toml", "signoff/pseq_chip_common.toml"]
design = "design.json"

# The mutants check's proofs of equivalence get three times the default time: with most
# registers behind clock gates, over-wide enables are equivalent but slower to prove.
patience = 3

# build folder of the layout; -D build=FOLDER judges a trial layout kept elsewhere
[vars]
build = "build"

# the standard die's buffer macro
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# modes, at the 100 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "100" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { SPEED_GRADE = "100" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "100" }

# Release 2.1's power target: the core's share of the workload power (the whole less the
# pads) at most 11.0 mW, release 2.0's 10.67 mW plus 3% for the spare cells' leakage and the
# revision register
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 11.0

# Release 2.1 keeps release 2.0's timing within 0.05 ns: setup at least +0.174 ns in the
# functional and BIST modes at the slow corner, hold at least +0.045 ns in every mode at the
# fast corner
[[goal]]
figure = "worst_setup_slack_ns"
value = "min(setup_slack_func_slow_1p08V_125C_ns, setup_slack_bist_slow_1p08V_125C_ns)"
min = 0.174

[[goal]]
figure = "worst_hold_slack_ns"
value = "min(hold_slack_func_fast_1p32V_m40C_ns, hold_slack_bist_fast_1p32V_m40C_ns, hold_slack_shift_fast_1p32V_m40C_ns)"
min = 0.045

# latency targets of the requirements, measured by the workload run of the bench
[[goal]]
figure = "bench_capture_gap_vectors"
max = 0

[[goal]]
figure = "bench_pass_fail_latency_cycles"
max = 5.0
