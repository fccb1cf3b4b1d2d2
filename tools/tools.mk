# Command lines of the team tools, included by the Makefile

THREADS ?= 4

# Synthesis
SYNTHESIS := gatesyn
SYNTHESIS_OF = $(SYNTHESIS) tools/synth.tcl threads $(THREADS) kit $(KIT_DIR) top $(TOP) \
	files "$(1)" sdc $(FLOW_SDC) out $(2)
SYNTHESIS_RUN = $(call SYNTHESIS_OF,$(RTL_FILES),$(SYNTH_DIR))

# One unit alone: $(call UNIT_SYNTHESIS_OF,module,files,folder)
UNIT_SYNTHESIS_OF = $(SYNTHESIS) tools/synth.tcl threads $(THREADS) kit $(KIT_DIR) top $(1) \
	files "$(2)" sdc constraints/unit_1100.sdc out $(3)

# Place and route: $(call LAYOUT_RUN,script)
LAYOUT_TOOL := laypnr
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT_RUN = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) -log $(LAYOUT_DIR)/$(basename $(notdir $(1))).log $(1)

# Equivalence: $(call EQUIV_REFERENCE,folder) and $(call EQUIV_JOB,folder) write the reference and the
# job, and $(call EQUIV_RUN,folder) proves it. The checker refuses paths through links and inputs in its
# own folder, so it runs in the real folder with the netlists one level down.
EQUIV_TOOL := eqcheck
EQUIV_REFERENCE = $(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	--threads $(THREADS) --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(RTL_FILES)
EQUIV_JOB = sed -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),'$(realpath $(lib))',)|; s|,]|]|; s|@THREADS@|$(THREADS)|" \
	tools/eqcheck_job.yaml > $(1)/job.yaml
EQUIV_RUN = (cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml)

# Simulation: four-state run from reset with the kit's cell models
SIMULATOR := poppy
XCHECK_RUN = $(SIMULATOR) sim $(XCHECK_FILES) --top fpn_xcheck_tb --seed 1

# Map decoder unit test: the sources and +stimulus=FOLDER follow
DECODER_UNIT_SIM := $(SIMULATOR) sim --threads 1 --top decoder_unit_tb

# Versions for the run records
TOOL_VERSIONS = $(SYNTHESIS) --version; $(LAYOUT_TOOL) --version; $(EQUIV_TOOL) --version; $(SIMULATOR) --version
