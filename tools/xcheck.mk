# four-state reset check in Poppy
XCHECK_THREADS ?= 2

# The kit ships cell models for RVT only. The other thresholds behave the
# same, so their models are RVT copies under the other names, made in the
# build folder.
XCHECK_KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
XCHECK_MODEL_DIR := $(BUILD)/checks/xcheck/models
XCHECK_MODEL_FILES := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101
XCHECK_MODELS := $(foreach vt,RVT LVT SLVT,\
  $(patsubst %,$(XCHECK_MODEL_DIR)/asap7sc7p5t_%.v,$(subst RVT,$(vt),$(XCHECK_MODEL_FILES))))

$(XCHECK_MODEL_DIR)/asap7sc7p5t_%.v:
	@mkdir -p $(dir $@)
	@vt=$(word 2,$(subst _, ,$*)); suffix=$${vt%VT}; \
	sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$suffix/g" \
	  $(XCHECK_KIT_MODELS)/asap7sc7p5t_$(subst $(word 2,$(subst _, ,$*)),RVT,$*).v > $@

# Poppy exits 1 on $error, and a run that ends without the pass line has not
# finished its check. Kit cells come from the models as a library, so that
# the project's own model of a cell takes precedence.
# $(1) output folder, $(2) sources, $(3) plusargs
run_xcheck = mkdir -p $(1) && \
  poppy sim $(2) $(addprefix -v ,$(XCHECK_MODELS)) scripts/reset_xcheck.sv \
    --top reset_xcheck -nospecify --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) \
    $(3) > $(1)/xcheck.log 2>&1; \
  status=$$?; grep -v ': warning:' $(1)/xcheck.log; \
  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(1)/xcheck.log
