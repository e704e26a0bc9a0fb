# PAIRED EQUIVALENCE WITH THE RELEASED RTL
# The RTL against the RTL of EQUIV_REFERENCE, with REFERENCE_CHANGES applied,
# with registers paired one to one
# and each clock gate taken as the enable of its registers. The chain adds
# the proof of the placed netlist against the RTL.
EQUIV_PAIRED_DIR = build/eq_paired
EQUIV_PAIRED_SCRIPT = tools/eqcheck/paired.sh
EQUIV_PAIRED_TOOL_FILES = $(EQUIV_PAIRED_SCRIPT) tools/equiv_chain.mk
EQUIV_PAIRED_REFERENCE = $(addprefix $(EQUIV_PAIRED_DIR)/reference/,$(DESIGN_RTL))

$(EQUIV_PAIRED_DIR)/reference/%.v:
	@mkdir -p $(dir $@)
	$(call reference_source,$(EQUIV_REFERENCE),$*.v,$@)

.PHONY: equiv-paired equiv-chain equiv-paired-cases

equiv-paired: $(EQUIV_PAIRED_REFERENCE)
	$(call stage,$(EQUIV_PAIRED_DIR)/work/release.json,$(RTL) $(EQUIV_PAIRED_REFERENCE) $(EQUIV_PAIRED_TOOL_FILES), \
	    bash $(EQUIV_PAIRED_SCRIPT) $(EQUIV_PAIRED_DIR)/work $(EQUIV_PAIRED_DIR)/reference . $(RTL) \
	    > $(LOG_DIR)/equiv_paired.log 2>&1,$(LOG_DIR)/equiv_paired.log)
	@grep -h "Verdict" $(EQUIV_PAIRED_DIR)/work/link.log $(EQUIV_PAIRED_DIR)/work/release.log

equiv-chain: equiv-paired
	@$(MAKE) --no-print-directory equiv

# The same proof must fail on the fault patch of the request count gates
equiv-paired-cases: equiv-paired
	bash tools/eqcheck/paired_bad_input.sh $(EQUIV_PAIRED_DIR) $(EQUIV_PAIRED_DIR)/reference $(RTL)
