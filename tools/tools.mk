# ---------------------------------------------------------------------------
# tools.mk : tool commands for synthesis, layout, simulation and equivalence
# ---------------------------------------------------------------------------

empty :=
space := $(empty) $(empty)
comma := ,

SYNTH    := gatesyn
PNR      := laypnr
EQCHECK  := eqcheck
SIM      := poppy
OPENROAD := openroad
KLAYOUT  := klayout
STA      := sta

LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
CELL_LIBS  := $(if $(SYNTH_KIT),$(SYNTH_KIT)/lib,$(LIB_DIR))
SS_LIBS    := $(foreach vt,L R SL,$(foreach lib,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                  OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz,\
                  $(CELL_LIBS)/asap7sc7p5t_$(lib)))

# ===========================================================================
# Synthesis
# ===========================================================================

# The elaborated RTL keeps its modules, so that the scan swap can find the
# synchronizers by module.
SYNTH_BOXES = $$(cat $(SYNTH_DIR)/blackboxes.txt)
SYNTH_CMD   = $(SYNTH) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl && \
              $(SYNTH) elab --top $(TOP) --keep-hier $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) $(SYNTH_BOXES) \
                  -o $(SYNTH_DIR)/$(TOP)_hier.v -f $(RTL_LIST) && \
              $(SYNTH) counts --top $(TOP) $(addprefix --lib ,$(SS_LIBS)) $(addprefix --macro-lib ,$(MACRO_LIBS)) \
                  -o $(SYNTH_DIR)/cell_counts.rpt $(SYNTH_DIR)/$(TOP).v

# ===========================================================================
# Layout
# ===========================================================================

PNR_CMD     = $(PNR) -exit -no_splash -threads $(THREADS)

# The metal patch alone, onto the spare kinds
SPARE_SYNTH_CMD = $(SYNTH) tools/spare_synth.tcl
GDS_CMD     = $(KLAYOUT) -zz -r flow/gds.py

# ===========================================================================
# Hand-off views
# ===========================================================================

# The router writes the views with PNR_CMD and reads back the LEF,
# netlists, SPEF and SDC, the timer reads each Liberty model, and KLayout
# the GDS. The check script appends its own script to each command.
VIEW_TIMER_CMD  = $(STA) -exit -no_splash -threads $(THREADS)
VIEW_LAYOUT_CMD = $(KLAYOUT) -zz -r

# STA-9716 names the model pins that have no timing group, which are the
# command bits held at zero. It says nothing about how the model was read.
VIEW_HARMLESS   = STA-9716

# ===========================================================================
# Simulation
# ===========================================================================

# SIM_RUN LIST, TOP, THREADS: a four-state run of the files in LIST. A
# netlist runs from unknown on the kit's cell models, with its timing
# paths and checks off.
SIM_RUN      = $(SIM) sim --threads $(3) -f $(1) --top $(2)
SIM_GATE_RUN = $(SIM) sim --threads $(3) -nospecify -f $(1) --top $(2)

# ===========================================================================
# Equivalence
# ===========================================================================

# The reference loses the scan outputs, which the RTL ties low and the
# chains drive. Where synthesis inferred clock gates, its hints ask the
# checker to take each gate as the enable that it replaced. The checker
# runs in its own folder, so the Liberty paths are absolute. The checker refuses inputs in its own folder and paths
# through a link, so it runs in the real folder with its inputs one below.
EQ_REF_CMD = $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) $(SYNTH_BOXES) --remove-port scan_out \
                 --findings $(EQ_INPUTS)/ref.found -o $(EQ_INPUTS)/ref.v -f $(RTL_LIST)
EQ_CMD     = cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml

define EQ_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(abspath $(SS_LIBS) $(MACRO_LIBS))))']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'apb_pclk']
constants: {scan_en: 0}
control_rule: off
ignored_cells: ['TAPCELL*']
hints: ['in/stages']
$(if $(SYNTH_GATE_MIN_BITS),clock_gates: as_enables)
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $(THREADS)
budget_wall_s: $(EQ_BUDGET_S)
endef
export EQ_JOB
