SIGNOFF_CORES ?= 8

# --record writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
OWN_DIR ?= $(BUILD)/checks/own

# the project's own checks after sign-off, each a make target, with the key
# of its row in signoff/pending (several keys joined by +)
OWN_CHECKS := floorplan:slice-check floorplan:top-check \
  slvt_share+hold_buffers+chain_report:slice-targets slvt_share+hold_buffers+chain_report:top-targets \
  reset_xcheck:reset-xcheck reset_xcheck:reset-xcheck-netlist \
  scan_shift:scan-shift flat_timing:flat-timing ir_drop:ir latency:latency

.PHONY: signoff slice-signoff top-signoff own-checks signoff-verdict

# A level that fails still lets the rest run, so that every miss is known.
# The top's levels check reads the slice's run from its default folder.
slice-signoff: slice-final slice-abstract
	-signoff run signoff/ftu_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

top-signoff: top-final
	-signoff run signoff/ftu_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Each own check runs on the final layouts. A check that fails is open
# where signoff/pending lists one of its keys, and fails the run if not.
# $(1) entries of keys and a target, $(2) folder of the logs, $(3) variables
# that name the layout, the release's when empty
run_own_checks = mkdir -p $(2); \
  status=0; \
  for entry in $(1); do \
    keys=$$(echo $$entry | cut -d: -f1); target=$$(echo $$entry | cut -d: -f2); \
    $(MAKE) --no-print-directory $$target CHECK_STAGE=final $(3) > $(2)/$$target.log 2>&1; \
    if [ $$? -eq 0 ]; then \
      echo "PASS  $$target"; \
    elif grep -q "^\($$(echo $$keys | sed 's/+/\\|/g')\)[[:space:]]" signoff/pending; then \
      echo "OPEN  $$target (listed in signoff/pending)"; \
    else \
      echo "FAIL  $$target"; status=1; \
    fi; \
    grep -h "^FIGURE\|^FAIL\|^ERROR\|PASS$$" $(2)/$$target.log | sed 's/^/        /' | head -20; \
  done; \
  exit $$status

own-checks: top-final slice-abstract
	@$(call run_own_checks,$(OWN_CHECKS),$(OWN_DIR))

# the own checks that CI runs on the final layouts
CI_OWN_CHECKS := latency:latency scan_shift:scan-shift flat_timing:flat-timing

.PHONY: ci-own
ci-own: top-final slice-abstract
	@$(call run_own_checks,$(CI_OWN_CHECKS),$(OWN_DIR))

# Release 1.0 is signed off when both levels say SIGNOFF PASS and every own
# check passes, and release 1.2 when its ECO of the top does too. The ECO's
# report of an earlier run is removed first, so that a build that fails
# leaves none for the verdict.
signoff: slice-signoff top-signoff
	@mkdir -p $(OWN_DIR) $(ECO_OWN_DIR)
	@$(MAKE) --no-print-directory own-checks; echo $$? > $(OWN_DIR)/status
	@rm -f $(ECO_REPORT)
	@if $(MAKE) --no-print-directory $(ECO_BUILD_TARGET); then \
	  $(MAKE) --no-print-directory eco-signoff; \
	  $(MAKE) --no-print-directory eco-own-checks; echo $$? > $(ECO_OWN_DIR)/status; \
	else \
	  echo "ERROR the ECO layout was not built"; echo 2 > $(ECO_OWN_DIR)/status; \
	fi
	@$(MAKE) --no-print-directory signoff-verdict

# the verdict of the last make signoff, from its reports
signoff-verdict:
	@python3 scripts/signoff_verdict.py --own-status release=$(OWN_DIR)/status --own-status eco=$(ECO_OWN_DIR)/status \
	  --pending signoff/pending ftu_slice=build/signoff/ftu_slice/report.json \
	  ftu_top=build/signoff/ftu_top/report.json ftu_top_eco=$(ECO_REPORT)
