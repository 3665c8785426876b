# workload runs in Poppy for the IR analysis
IR_SIM_THREADS ?= 3
IR_SIM_TIMEOUT ?= 3600

# The RTL run dumps memories too, since some registers are arrays. The
# netlist run has no delays, as in the other netlist runs.
IR_SIM_RTL_OPTIONS := +vcd_arrays
IR_SIM_GATE_OPTIONS := -nospecify

# Poppy exits 1 on $error, and a run without the bench's pass line has not
# finished. A run past the time limit is stopped and fails.
# $(1) log, $(2) sources, $(3) cell models, read as a library, $(4) options and plusargs
run_ir_sim = timeout $(IR_SIM_TIMEOUT) poppy sim $(2) $(addprefix -v ,$(3)) --top ir_trace \
    --threads $(IR_SIM_THREADS) --build-threads $(IR_SIM_THREADS) $(4) > $(1) 2>&1; \
  status=$$?; \
  [ $$status -ne 124 ] || echo "ERROR the simulator ran past $(IR_SIM_TIMEOUT) s"; \
  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1) || { grep -v ': warning:' $(1) | tail -20; false; }
