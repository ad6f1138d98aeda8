include = ["signoff/pseq_chip_2k.limits.toml", "signoff/pseq_chip_common.toml"]
design = "design_2k.json"

# The mutants check's proofs of equivalence get three times the default time: with most
# registers behind clock gates, over-wide enables are equivalent but slower to prove.
patience = 3

# build folder of the 2K die's layout; -D build=FOLDER judges a trial layout kept elsewhere
[vars]
build = "build/2k"

# The 2K die's buffer macro is simulated by the testbench's stand-in, which has the kit model's
# function and can hold a bit stuck above word 1,023 in one BIST run, which the chip's injection
# at address 0 cannot show.
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_2048x64_c2_bm_bist.sv"

# modes, at 100 MHz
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

# the standard die's margins at 100 MHz: setup at least +0.174 ns in the functional and BIST
# modes at the slow corner, hold at least +0.045 ns in every mode at the fast corner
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
