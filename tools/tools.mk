# Tool commands

# Kit and threads
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

# Synthesis: level, design description, output folder
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl $(1) $(2) $(3) $(THREADS) > $(3)/synth.log 2>&1 \
  || { tail -30 $(3)/synth.log; exit 1; }

# Layout: level, stage and, for a stage run once a corner, the corner
# A stage fails when its script fails or when a constraint matches nothing.
LAYOUT_UNMATCHED := \[WARNING STA-[0-9]+\] .* not found
layout_log = build/$(1)/$(2)$(if $(3),_$(3)).log
layout_stage = FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) FLOW_CORNER=$(3) FLOW_THREADS=$(THREADS) FLOW_HOOKS=tools/layout_hooks.tcl \
  PLATFORM_DIR=$(PLATFORM_DIR) laypnr -exit flow/$(2).tcl > $(layout_log) 2>&1 \
  || { tail -30 $(layout_log); exit 1; }; \
  if grep -E '$(LAYOUT_UNMATCHED)' $(layout_log); then echo "$(2): a constraint matches nothing"; exit 1; fi

# GDS of a level: level, macro LEF files, macro GDS files, names of cells without layout
# KLayout streams the routed DEF with the kit's views and puts each cell's layout in.
PYTHON_EXE ?= python3
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
GDS_CELLS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
gds_merge = $(PYTHON_EXE) scripts/gds_merge.py --def build/$(1)/finish.def --top $(1) \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS) $(2)) $(addprefix --gds ,$(GDS_CELLS) $(3)) \
  $(if $(4),--allow-empty '$(4)') --out build/$(1)/$(1).gds > build/$(1)/gds.log 2>&1 \
  || { tail -20 build/$(1)/gds.log; exit 1; }; tail -3 build/$(1)/gds.log

# Flat timing of both levels: corner, mode, the top's build folder, the slice's build folder
# The corner is given in capitals and names the log in small letters.
flat_timing_log = $(3)/reports/flat_$(2)_$(call corner_tag,$(1)).log
flat_timing = mkdir -p $(3)/reports && FLOW_BUILD=$(3) FLOW_SLICE_BUILD=$(4) FLOW_CORNER=$(1) FLOW_MODE=$(2) FLOW_THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) laypnr -exit flow/flat_timing.tcl > $(flat_timing_log) 2>&1 || { tail -30 $(flat_timing_log); exit 1; }; \
  if grep -E '$(LAYOUT_UNMATCHED)' $(flat_timing_log); then echo "flat timing: a constraint matches nothing"; exit 1; fi; \
  grep -E "^flat timing $(1) $(2): (setup|hold|ran) " $(flat_timing_log) || { tail -30 $(flat_timing_log); exit 1; }
corner_tag = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))

# Pictures of a layout from its DEF
picture = FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init scripts/picture.tcl > build/$(1)/picture.log 2>&1 || { tail -20 build/$(1)/picture.log; exit 1; }

# Four-state simulation: file list, top, seed
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# Four-state simulation on a thread budget: file list, top, seed, threads
simulate_threads = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(4) --build-threads $(4)

# Four-state netlist simulation: file list, top, seed, threads, cell model files
# The kit's models are read as libraries, so a model of the same name in the file list
# (the project's clock gate) stands in for the kit's. The run has zero delay and no
# timing checks.
simulate_netlist = poppy sim -f $(1) $(addprefix -v ,$(5)) -nospecify --top $(2) --seed $(3) \
  --threads $(4) --build-threads $(4)

# Equivalence of the last netlist against the RTL: level, netlist
# The checker refuses paths through symbolic links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below. Scan is compared in
# functional mode, with scan_en and test_mode held low and the scan outputs taken off
# both sides. The reference holds a few x values, which the netlist may fill as it likes.
EQUIV_DIR = $(realpath build)/$(1)/equiv
equivalence = rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in \
  && cp -r build/$(1)/hints $(EQUIV_DIR)/in/hints \
  && gatesyn ref --top $(1) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
     -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $$(python3 scripts/design_files.py designs/$(1).json) \
     > $(EQUIV_DIR)/ref.log 2>&1 \
  && python3 scripts/drop_port.py $(2) scan_out $(EQUIV_DIR)/in/net.v \
  && printf '%s\n' "input_paths:" \
     "  - ['in/ref.v', 'in/ref.v.boxes']" \
     "  - ['in/net.v', 'in/ref.v.boxes']" \
     "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
     "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
     "mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock: ['clk']" \
     "constants: {scan_en: 0, test_mode: 0}" "hints: ['in/hints']" "budget_wall_s: 1800" > $(EQUIV_DIR)/job.yaml \
  && cd $(EQUIV_DIR) && eqcheck --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -15 $(EQUIV_DIR)/equiv.log; echo "equivalence exit $$status"; exit $$status
comma := ,
space := $(empty) $(empty)

# Presence of the four tools
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "$$tool: $$(command -v $$tool)"; \
	done
