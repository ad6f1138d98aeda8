include = ["signoff/pseq_chip_125.limits.toml", "signoff/pseq_chip_common.toml"]
design = "design_125.json"

# The mutants check's proofs of equivalence get three times the default time: with most
# registers behind clock gates, over-wide enables are equivalent but slower to prove.
patience = 3

# build folder of the layout; -D build=FOLDER judges a trial layout kept elsewhere
[vars]
build = "build"

# the standard die's buffer macro
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# modes, at the 125 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "125" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { SPEED_GRADE = "125" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "125" }

# Release 3.0's power target at 125 MHz: the core's share of the workload power (the whole less
# the pads) at most 13.75 mW, 1.25 times the 100 MHz grade's 11.0 mW
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 13.75

# hold at least +0.045 ns in every mode at the fast corner, as at 100 MHz
[[goal]]
figure = "worst_hold_slack_ns"
value = "min(hold_slack_func_fast_1p32V_m40C_ns, hold_slack_bist_fast_1p32V_m40C_ns, hold_slack_shift_fast_1p32V_m40C_ns)"
min = 0.045

# latency targets of the requirements in core cycles, measured by the workload run of the bench
[[goal]]
figure = "bench_capture_gap_vectors"
max = 0

[[goal]]
figure = "bench_pass_fail_latency_cycles"
max = 5.0
