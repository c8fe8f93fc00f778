# ---------------------------------------------------------------------------
# Makefile : synthesis, layout through placement, checks and equivalence
# ---------------------------------------------------------------------------

TOP          := odu_cae
THREADS      := 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS       := fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64
SDC          := constraints/odu_cae.sdc
SDC_HELPER   := /opt/signoff/sdc.tcl

SYNTH_DIR    := build/synth
FLOW_DIR     := build/flow
KIT_DIR      := build/kit
ECO_DIR      := build/eco
METAL_DIR    := build/metal
WIDE_DIR     := build/wide
WIDE_SOURCE  := $(WIDE_DIR)/source
WIDE_DESIGN  := $(WIDE_SOURCE)/design.json
METAL_DESIGN := $(METAL_DIR)/design.json
PATCH_DIR    := $(METAL_DIR)/patch
RTL_LIST     := $(SYNTH_DIR)/files.f
RTL_SOURCE   ?= $(firstword $(wildcard rtl/files.f design.json))

EQ_STAGE     ?= 6_place
EQ_DIR       := build/equivalence/$(EQ_STAGE)
EQ_INPUTS    := $(EQ_DIR)/in
EQ_BUDGET_S  ?= 1800

CHECK_STAGE  ?= 6_place

# Block of the layout flow, and the kit folder where a block is built on
# the updated kit from synthesis on
BLOCK        ?= odu_cae
SYNTH_KIT    ?=

include tools/tools.mk
include scripts/checks.mk

export TOP THREADS PLATFORM_DIR FLOW_DIR
export FLOW_BLOCK      := $(BLOCK)
export DESIGN_TOP      := $(TOP)
export SYNTH_FILE_LIST := $(RTL_LIST)
export SYNTH_OUT_DIR   := $(SYNTH_DIR)
export SYNTH_SDC       := $(SDC)
export FLOW_SDC        := $(SDC)
export FLOW_NETLIST    := $(SYNTH_DIR)/$(TOP).v
export FLOW_HIERARCHY  := $(SYNTH_DIR)/$(TOP)_hier.v

STAGE       := tclsh scripts/stage.tcl
FLOW_COMMON  = flow/setup.tcl flow/settings.tcl flow/$(BLOCK)/settings.tcl $(SDC) $(SDC_HELPER) \
              $(if $(SYNTH_KIT),$(KIT_FILES))

.PHONY: ci model all synth floorplan pdn scan-swap global-place spares scan-stitch place cts global-route route gds signoff ci-flow ci-layout picture hold-report \
        check-floorplan check-floorplan-fails spares-fails equivalence rtl-list clean views views-frozen views-eco views-metal views-wide-metal view-level views-fails \
        kit eco-before eco eco-gds metal-rtl metal-synth metal-patch metal metal-gds \
        wide-rtl wide-synth wide-place wide wide-gds wide-metal-rtl wide-metal-synth wide-metal-place wide-metal wide-metal-gds ci-flow-wide-metal equivalence-wide equivalence-wide-metal equivalence-against-metal equivalence-revision-2 wide-picture ci-flow-wide check-floorplan-wide check-floorplan-fails-wide hold-report-wide views-wide \
        check-floorplan-wide-metal check-floorplan-fails-wide-metal hold-report-wide-metal gate-report-wide-metal \
        signoff-tall signoff-wide signoff-wide-levels signoff-wide-metal power-breakdown gate-report gate-report-wide

all: place

# ===========================================================================
# Synthesis
# ===========================================================================

rtl-list:
	@test -n "$(RTL_SOURCE)" || { echo "no rtl/files.f or design.json; give RTL_SOURCE=LIST"; exit 1; }
	@tclsh scripts/rtl_files.tcl $(RTL_SOURCE) $(RTL_LIST)

synth: rtl-list
	@mkdir -p $(SYNTH_DIR)
	@$(STAGE) synth -s $(SYNTH_DIR)/synth.sha -l $(SYNTH_DIR)/synth.log \
	    -o $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP)_hier.v \
	    -i tools/synth.tcl tools/tools.mk $(SDC) $(SDC_HELPER) @$(RTL_LIST) $(if $(SYNTH_KIT),$(KIT_FILES)) \
	    -c '$(if $(SYNTH_KIT),SYNTH_KIT_DIR=$(SYNTH_KIT) )$(if $(SYNTH_GATE_MIN_BITS),SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) )$(SYNTH_CMD)'

# ===========================================================================
# Layout
# ===========================================================================

# run_stage NAME, SCRIPT, INPUT DATABASE, OUTPUT DATABASE, MORE INPUTS, MORE OUTPUTS
define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@$(STAGE) $(1) -s $(FLOW_DIR)/$(4).sha -l $(FLOW_DIR)/logs/$(4).log \
	    -o $(FLOW_DIR)/$(4).odb $(FLOW_DIR)/$(4).def $(6) \
	    -i $(FLOW_COMMON) flow/$(2).tcl $(if $(3),$(FLOW_DIR)/$(3).odb) $(5) \
	    -c '$(if $(3),FLOW_DB_IN=$(FLOW_DIR)/$(3).odb) $(PNR_CMD) flow/$(2).tcl'
endef

floorplan: synth
	$(call run_stage,floorplan,$(BLOCK)/floorplan,,1_floorplan,$(FLOW_NETLIST) flow/floorplan_lib.tcl)

pdn: floorplan
	$(call run_stage,pdn,pdn,1_floorplan,2_pdn)

scan-swap: pdn
	$(call run_stage,scan-swap,scan_swap,2_pdn,3_scan_swap,$(FLOW_HIERARCHY))

global-place: scan-swap
	$(call run_stage,global-place,global_place,3_scan_swap,4_global_place)

spares: global-place
	$(call run_stage,spares,spares,4_global_place,4_1_spares,,$(FLOW_DIR)/reports/spares.rpt)
	@tail -1 $(FLOW_DIR)/reports/spares.rpt

scan-stitch: spares
	$(call run_stage,scan-stitch,scan_stitch,4_1_spares,5_scan_stitch,,$(FLOW_DIR)/scan_chains_stitch.txt)

place: scan-stitch
	$(call run_stage,place,place,5_scan_stitch,6_place,flow/report.tcl)
	@cat $(FLOW_DIR)/reports/place_summary.rpt

cts: place
	$(call run_stage,cts,cts,6_place,7_cts,flow/report.tcl flow/scan_reorder.tcl,$(FLOW_DIR)/scan_chains.txt)
	@cat $(FLOW_DIR)/reports/cts_summary.rpt

global-route: cts
	$(call run_stage,global-route,global_route,7_cts,8_global_route,flow/report.tcl)
	@cat $(FLOW_DIR)/reports/global_route_summary.rpt

route: global-route
	$(call run_stage,route,route,8_global_route,9_route,flow/report.tcl)
	@cat $(FLOW_DIR)/reports/route_summary.rpt

# The SRAMs have no GDS and keep their LEF abstracts.
GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: route
	@$(STAGE) gds -s $(FLOW_DIR)/gds.sha -l $(FLOW_DIR)/logs/gds.log -o $(FLOW_DIR)/$(TOP).gds \
	    -i flow/gds.py $(FLOW_DIR)/9_route.def \
	    -c '$(GDS_CMD) -rd def_file=$(FLOW_DIR)/9_route.def -rd gds_file=$(FLOW_DIR)/$(TOP).gds \
	        -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	        -rd lef_files=$(subst $(space),$(comma),$(strip $(GDS_LEFS))) \
	        -rd cell_gds=$(subst $(space),$(comma),$(strip $(GDS_CELLS))) \
	        -rd abstract_cells=$(subst $(space),$(comma),$(MACROS))'
	@tail -1 $(FLOW_DIR)/logs/gds.log

# ===========================================================================
# Hand-off views
# ===========================================================================

# Level frozen takes the routed database on the installed kit, levels eco
# and metal their ECO databases on the updated kit in build/kit, and levels
# wide and wide_metal their own routed databases on the same kit.
VIEW_LEVEL         ?= frozen
VIEW_CORNERS       := ss tt ff
VIEW_MODES         := func shift
VIEW_DIR           := build/views/$(VIEW_LEVEL)
VIEW_KIT_DIR       ?= build/kit
VIEW_TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEW_MACRO_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VIEW_MODEL_SDC     := $(VIEW_DIR)/work/$(TOP)_model.sdc

ifeq ($(VIEW_LEVEL),eco)
VIEW_DB      := build/eco/10_eco.odb
VIEW_GDS     := build/eco/$(TOP)_eco.gds
VIEW_LIB_DIR ?= $(VIEW_KIT_DIR)/lib
VIEW_RULES   ?= $(VIEW_KIT_DIR)/rcx_patterns.rules
else ifeq ($(VIEW_LEVEL),metal)
VIEW_DB      := build/metal/11_metal.odb
VIEW_GDS     := build/metal/$(TOP)_metal.gds
VIEW_LIB_DIR ?= $(VIEW_KIT_DIR)/lib
VIEW_RULES   ?= $(VIEW_KIT_DIR)/rcx_patterns.rules
else ifeq ($(VIEW_LEVEL),wide)
VIEW_DB      := $(WIDE_DIR)/9_route.odb
VIEW_GDS     := $(WIDE_DIR)/$(TOP).gds
VIEW_LIB_DIR ?= $(VIEW_KIT_DIR)/lib
VIEW_RULES   ?= $(VIEW_KIT_DIR)/rcx_patterns.rules
else ifeq ($(VIEW_LEVEL),wide_metal)
VIEW_DB      := build/wide_metal/9_route.odb
VIEW_GDS     := build/wide_metal/$(TOP).gds
VIEW_LIB_DIR ?= $(VIEW_KIT_DIR)/lib
VIEW_RULES   ?= $(VIEW_KIT_DIR)/rcx_patterns.rules
else ifeq ($(VIEW_LEVEL),frozen)
VIEW_DB      := $(FLOW_DIR)/9_route.odb
VIEW_GDS     := $(FLOW_DIR)/$(TOP).gds
VIEW_LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
VIEW_RULES   ?= $(PLATFORM_DIR)/rcx_patterns.rules
endif

# view_libs CORNER: the kit's cell Liberty of one corner
view_libs = $(wildcard $(VIEW_LIB_DIR)/asap7sc7p5t_*VT_$(subst s,S,$(subst t,T,$(subst f,F,$(1))))_nldm_*.lib*)

VIEW_ENV = VIEW_DB=$(VIEW_DB) VIEW_DIR=$(VIEW_DIR) VIEW_LIB_DIR=$(VIEW_LIB_DIR) \
           VIEW_MACRO_LIB_DIR=$(VIEW_MACRO_LIB_DIR) VIEW_RULES=$(VIEW_RULES) \
           VIEW_TECH_LEF=$(VIEW_TECH_LEF) VIEW_MODEL_SDC=$(VIEW_MODEL_SDC)

# view_stage NAME, OUTPUTS, INPUTS, COMMAND
define view_stage
	@$(STAGE) views-$(VIEW_LEVEL)-$(1) -s $(VIEW_DIR)/work/$(1).sha -l $(VIEW_DIR)/logs/$(1).log \
	    -o $(2) -i $(3) -c '$(4)'

endef

# check_views FOLDER: read back every view in FOLDER
define check_views
$(VIEW_ENV) python3 scripts/check_views.py --dir $(1) --top $(TOP) \
    --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --router '$(PNR_CMD)' \
    --timer '$(VIEW_TIMER_CMD)' --layout '$(VIEW_LAYOUT_CMD)' --harmless $(VIEW_HARMLESS)
endef

views: views-frozen views-eco views-metal views-wide views-wide-metal

# The views are written from the database and GDS that the build left and
# remake neither, so a missing input stops the level. The ECO database
# and the updated kit come from their own steps.
views-frozen:
	@$(MAKE) --no-print-directory view-level VIEW_LEVEL=frozen

views-eco:
	@$(MAKE) --no-print-directory view-level VIEW_LEVEL=eco

views-metal:
	@$(MAKE) --no-print-directory view-level VIEW_LEVEL=metal

views-wide:
	@$(MAKE) --no-print-directory view-level VIEW_LEVEL=wide

views-wide-metal:
	@$(MAKE) --no-print-directory view-level VIEW_LEVEL=wide_metal

view-level:
	@test "$(VIEW_LEVEL)" = frozen -o "$(VIEW_LEVEL)" = eco -o "$(VIEW_LEVEL)" = metal -o "$(VIEW_LEVEL)" = wide \
	    -o "$(VIEW_LEVEL)" = wide_metal || \
	    { echo "views: VIEW_LEVEL is frozen, eco, metal, wide or wide_metal"; exit 1; }
	@missing="$(strip $(foreach file,$(VIEW_DB) $(VIEW_GDS) $(VIEW_RULES) $(VIEW_LIB_DIR),$(if $(wildcard $(file)),,$(file))))"; \
	    test -z "$$missing" || { echo "views $(VIEW_LEVEL): missing $$missing"; exit 1; }
	@mkdir -p $(VIEW_DIR)/work $(VIEW_DIR)/logs
	$(call view_stage,gds,$(VIEW_DIR)/$(TOP).gds,$(VIEW_GDS),cp $(VIEW_GDS) $(VIEW_DIR)/$(TOP).gds)
	$(call view_stage,model_sdc,$(VIEW_MODEL_SDC),$(SDC),test $$(grep -c "^set_driving_cell" $(SDC)) -gt 0 && \
	    grep -v "^set_driving_cell" $(SDC) > $(VIEW_MODEL_SDC))
	$(foreach corner,$(VIEW_CORNERS),$(call view_stage,timing_$(corner),\
	    $(VIEW_DIR)/$(TOP)_$(corner).lib $(VIEW_DIR)/$(TOP)_$(corner).spef,\
	    flow/views_timing.tcl $(VIEW_DB) $(VIEW_MODEL_SDC) $(SDC_HELPER) $(VIEW_RULES) $(call view_libs,$(corner)),\
	    VIEW_CORNER=$(corner) $(VIEW_ENV) $(PNR_CMD) flow/views_timing.tcl))
	$(call view_stage,layout,$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_pg.v $(VIEW_DIR)/pins.rpt,\
	    flow/views_layout.tcl $(VIEW_DB),$(VIEW_ENV) $(PNR_CMD) flow/views_layout.tcl)
	$(foreach mode,$(VIEW_MODES),$(call view_stage,sdc_$(mode),$(VIEW_DIR)/$(TOP)_$(mode).sdc,\
	    flow/views_sdc.tcl $(VIEW_DB) $(VIEW_DIR)/$(TOP)_ss.spef $(SDC) $(SDC_HELPER) $(call view_libs,ss),\
	    VIEW_MODE=$(mode) $(VIEW_ENV) $(PNR_CMD) flow/views_sdc.tcl))
	@$(call check_views,$(VIEW_DIR))
	@python3 scripts/port_timing.py --dir $(VIEW_DIR) --top $(TOP) --corners $(VIEW_CORNERS) \
	    --out $(VIEW_DIR)/port_timing.rpt

# The copy of the frozen views loses a pin of the LEF, half the FF model,
# a supply connection of the netlist, a net of the TT SPEF, a port of the
# shift SDC and the name of the GDS top cell. The target passes only if the
# read-back fails on exactly those six views.
VIEW_FAULTS := lef liberty_ff netlist_pg spef_tt sdc_shift gds

views-fails:
	@python3 tests/cases/view_faults.py build/views/frozen build/views/faults
	@( $(call check_views,build/views/faults) ) > build/views/faults/check.log; status=$$?; \
	    cat build/views/faults/check.log; \
	test $$status -eq 1 && \
	grep -q '^check_views: 6 passed, 6 failed' build/views/faults/check.log && \
	$(foreach check,$(VIEW_FAULTS),grep -q '^check_views: FAIL $(check): ' build/views/faults/check.log &&) \
	echo "check_views failed on the six planted faults, as expected"

# ===========================================================================
# Kit update and ECO
# ===========================================================================

export KIT_DIR

KIT_SOURCES := $(foreach corner,SS TT FF,$(foreach vt,L R SL,$(foreach lib,AO_$(vt)VT_$(corner)_nldm_211120.lib.gz \
                   INVBUF_$(vt)VT_$(corner)_nldm_220122.lib.gz OA_$(vt)VT_$(corner)_nldm_211120.lib.gz \
                   SEQ_$(vt)VT_$(corner)_nldm_220123.lib SIMPLE_$(vt)VT_$(corner)_nldm_211120.lib.gz,\
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(lib))))
KIT_FILES   := $(KIT_DIR)/kit_update.txt $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/setRC.tcl \
               $(KIT_DIR)/rcx_patterns.rules $(addprefix $(KIT_DIR)/lib/,$(notdir $(KIT_SOURCES)))
ECO_COMMON  := flow/eco_setup.tcl flow/settings.tcl flow/report.tcl $(SDC) $(SDC_HELPER) $(KIT_FILES)

kit:
	@mkdir -p $(KIT_DIR)
	@$(STAGE) kit -s $(KIT_DIR)/kit.sha -l $(KIT_DIR)/kit.log -o $(KIT_FILES) \
	    -i scripts/kit_update.py $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(KIT_SOURCES) \
	    -c 'python3 scripts/kit_update.py --out $(KIT_DIR) --layer-rc $(PLATFORM_DIR)/setRC.tcl \
	        --rules $(PLATFORM_DIR)/rcx_patterns.rules $(KIT_SOURCES)'
	@cat $(KIT_DIR)/kit_update.txt

# The ECO starts from the frozen routed database as it stands. The flow
# runs only where that database is missing.
$(FLOW_DIR)/9_route.odb:
	$(MAKE) --no-print-directory route

eco-before: kit $(FLOW_DIR)/9_route.odb
	@mkdir -p $(ECO_DIR)/before
	@$(STAGE) eco-before -s $(ECO_DIR)/before/before.sha -l $(ECO_DIR)/before/before.log \
	    -o $(ECO_DIR)/before/reports/before_modes.rpt $(ECO_DIR)/before/reports/before_banned.rpt \
	    -i $(ECO_COMMON) flow/eco_before.tcl $(FLOW_DIR)/9_route.odb \
	    -c 'ECO_DIR=$(ECO_DIR)/before FLOW_DB_IN=$(FLOW_DIR)/9_route.odb $(PNR_CMD) flow/eco_before.tcl'
	@cat $(ECO_DIR)/before/reports/before_modes.rpt $(ECO_DIR)/before/reports/before_banned.rpt

eco: kit $(FLOW_DIR)/9_route.odb
	@mkdir -p $(ECO_DIR)
	@$(STAGE) eco -s $(ECO_DIR)/10_eco.sha -l $(ECO_DIR)/logs/10_eco.log \
	    -o $(ECO_DIR)/10_eco.odb $(ECO_DIR)/10_eco.def $(ECO_DIR)/10_eco.v $(ECO_DIR)/change_list.txt \
	    -i $(ECO_COMMON) flow/eco.tcl scripts/change_list.py $(FLOW_DIR)/9_route.odb $(FLOW_DIR)/9_route.def \
	    -c 'ECO_DIR=$(ECO_DIR) FLOW_DB_IN=$(FLOW_DIR)/9_route.odb $(PNR_CMD) flow/eco.tcl && \
	        python3 scripts/change_list.py --start $(FLOW_DIR)/9_route.def --final $(ECO_DIR)/10_eco.def \
	            --out $(ECO_DIR)/change_list.txt'
	@cat $(ECO_DIR)/reports/eco_modes.rpt
	@sed -n '/^Totals/,/^$$/p' $(ECO_DIR)/change_list.txt

eco-gds: eco
	@$(STAGE) eco-gds -s $(ECO_DIR)/gds.sha -l $(ECO_DIR)/logs/gds.log -o $(ECO_DIR)/$(TOP)_eco.gds \
	    -i flow/gds.py $(ECO_DIR)/10_eco.def \
	    -c '$(GDS_CMD) -rd def_file=$(ECO_DIR)/10_eco.def -rd gds_file=$(ECO_DIR)/$(TOP)_eco.gds \
	        -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	        -rd lef_files=$(subst $(space),$(comma),$(strip $(GDS_LEFS))) \
	        -rd cell_gds=$(subst $(space),$(comma),$(strip $(GDS_CELLS))) \
	        -rd abstract_cells=$(subst $(space),$(comma),$(MACROS))'
	@tail -1 $(ECO_DIR)/logs/gds.log

# ===========================================================================
# Metal revision 1
# ===========================================================================

METAL_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)

export METAL_DIR PATCH_DIR

# The patched copies of the RTL, bench and model, and their design
# description. The base files stay as they are.
# The copies are patched in a staging folder and replace a folder of
# METAL_DIR only where they differ from it, because the wide level's flow,
# checks and sign-off read these folders while the tall chain of make
# signoff runs this target again.
metal-rtl:
	@mkdir -p $(METAL_DIR)
	@staging=$$(mktemp -d $(METAL_DIR)/staging.XXXXXX) || exit 1; \
	( cp -r rtl tb model $$staging/ && \
	  $(foreach patch,$(METAL_PATCHES),patch -s -p1 -d $$staging < $(patch) &&) \
	  for folder in rtl tb model; do \
	      diff -rq $$staging/$$folder $(METAL_DIR)/$$folder > /dev/null 2>&1 || \
	      { rm -rf $(METAL_DIR)/$$folder && mv -T $$staging/$$folder $(METAL_DIR)/$$folder; } || exit 1; \
	  done && \
	  python3 scripts/metal_design.py design.json $(METAL_DIR) > $$staging/design.json && \
	  { cmp -s $$staging/design.json $(METAL_DESIGN) || mv $$staging/design.json $(METAL_DESIGN); } ); \
	status=$$?; rm -rf $$staging; exit $$status

# The patched RTL in full, as the reference of the metal level
metal-synth: metal-rtl
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_DIR)/synth RTL_SOURCE=$(METAL_DESIGN)

# The difference, wrapped with a port for each base object and synthesized
# onto the spare kinds
PATCH_PERIOD_PS := 1140
PATCH_EDGE_PS   := 250

metal-patch: metal-rtl synth
	@mkdir -p $(PATCH_DIR)
	@$(STAGE) metal-patch -s $(PATCH_DIR)/patch.sha -l $(PATCH_DIR)/patch.log \
	    -o $(PATCH_DIR)/metal_patch.v $(PATCH_DIR)/patch.tcl \
	    -i eco/metal_patch.sv eco/metal_patch.tsv $(SYNTH_DIR)/registers.tsv \
	       $(METAL_DIR)/rtl/odu_cae_pkg.sv $(METAL_DIR)/rtl/list_peak.sv \
	       tools/spare_synth.tcl flow/settings.tcl scripts/metal_wrap.py scripts/metal_map.py \
	    -c 'python3 scripts/metal_wrap.py --patch eco/metal_patch.sv --bindings eco/metal_patch.tsv \
	            --registers $(SYNTH_DIR)/registers.tsv --wrapper $(PATCH_DIR)/metal_patch_top.sv \
	            --out $(PATCH_DIR)/bindings.tsv && \
	        METAL_RTL_DIR=$(METAL_DIR)/rtl PATCH_PERIOD_PS=$(PATCH_PERIOD_PS) PATCH_EDGE_PS=$(PATCH_EDGE_PS) \
	            $(SPARE_SYNTH_CMD) && \
	        python3 scripts/metal_map.py --netlist $(PATCH_DIR)/metal_patch.v \
	            --bindings $(PATCH_DIR)/bindings.tsv --out $(PATCH_DIR)/patch.tcl'
	@grep -E '^ +[0-9]+ +[0-9.]+ +cells' $(PATCH_DIR)/cells.rpt

# The ECO starts from the kit-update ECO's routed database as it stands,
# and builds it only where it is missing.
$(ECO_DIR)/10_eco.odb:
	$(MAKE) --no-print-directory eco

metal: kit metal-patch $(ECO_DIR)/10_eco.odb
	@mkdir -p $(METAL_DIR)/logs
	@$(STAGE) metal -s $(METAL_DIR)/11_metal.sha -l $(METAL_DIR)/logs/11_metal.log \
	    -o $(METAL_DIR)/11_metal.odb $(METAL_DIR)/11_metal.def $(METAL_DIR)/11_metal.v $(METAL_DIR)/change_list.txt \
	    -i $(ECO_COMMON) flow/metal_eco.tcl $(PATCH_DIR)/patch.tcl scripts/metal_change_list.py \
	       $(ECO_DIR)/10_eco.odb $(ECO_DIR)/10_eco.def \
	    -c 'ECO_DIR=$(METAL_DIR) FLOW_DB_IN=$(ECO_DIR)/10_eco.odb PATCH_TCL=$(PATCH_DIR)/patch.tcl \
	            $(PNR_CMD) flow/metal_eco.tcl && \
	        python3 scripts/metal_change_list.py --start $(ECO_DIR)/10_eco.def --final $(METAL_DIR)/11_metal.def \
	            --spares $(METAL_DIR)/spares_used.tsv --ties $(METAL_DIR)/tie_offs_removed.tsv \
	            --touched $(METAL_DIR)/nets_touched.txt --out $(METAL_DIR)/change_list.txt'
	@cat $(METAL_DIR)/reports/metal_modes.rpt
	@sed -n '/^Totals/,/^$$/p' $(METAL_DIR)/change_list.txt

metal-gds: metal
	@$(STAGE) metal-gds -s $(METAL_DIR)/gds.sha -l $(METAL_DIR)/logs/gds.log -o $(METAL_DIR)/$(TOP)_metal.gds \
	    -i flow/gds.py $(METAL_DIR)/11_metal.def \
	    -c '$(GDS_CMD) -rd def_file=$(METAL_DIR)/11_metal.def -rd gds_file=$(METAL_DIR)/$(TOP)_metal.gds \
	        -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	        -rd lef_files=$(subst $(space),$(comma),$(strip $(GDS_LEFS))) \
	        -rd cell_gds=$(subst $(space),$(comma),$(strip $(GDS_CELLS))) \
	        -rd abstract_cells=$(subst $(space),$(comma),$(MACROS))'
	@tail -1 $(METAL_DIR)/logs/gds.log

# ===========================================================================
# Wide derivative
# ===========================================================================

# odu_cae_wide is metal revision 1's RTL laid out anew in a wide outline,
# on the updated kit from synthesis on. It runs the same stages as the
# tall block in its own folder, with its own floorplan and settings.
WIDE_BLOCK := odu_cae_wide

# The derivative's own RTL is metal revision 1's with the power patch, which
# gates the SRAM clocks. Synthesis gates register sets of 4 bits and more
# that share an enable (specification, section 11.3). The bench and model
# are metal revision 1's.
WIDE_PATCH         := wide/rtl.patch
WIDE_GATE_MIN_BITS := 4

WIDE_VARS  := BLOCK=$(WIDE_BLOCK) FLOW_DIR=$(WIDE_DIR) SYNTH_DIR=$(WIDE_DIR)/synth \
              RTL_SOURCE=$(WIDE_DESIGN) SYNTH_KIT=$(KIT_DIR) SYNTH_GATE_MIN_BITS=$(WIDE_GATE_MIN_BITS)

wide-rtl: metal-rtl
	@mkdir -p $(WIDE_SOURCE)
	@staging=$$(mktemp -d $(WIDE_SOURCE)/staging.XXXXXX) || exit 1; \
	( cp -r $(METAL_DIR)/rtl $(METAL_DIR)/tb $(METAL_DIR)/model $$staging/ && \
	  patch -s -p1 -d $$staging < $(WIDE_PATCH) && \
	  for folder in rtl tb model; do \
	      diff -rq $$staging/$$folder $(WIDE_SOURCE)/$$folder > /dev/null 2>&1 || \
	      { rm -rf $(WIDE_SOURCE)/$$folder && mv -T $$staging/$$folder $(WIDE_SOURCE)/$$folder; } || exit 1; \
	  done && \
	  python3 scripts/metal_design.py design.json $(WIDE_SOURCE) > $$staging/design.json && \
	  { cmp -s $$staging/design.json $(WIDE_DESIGN) || mv $$staging/design.json $(WIDE_DESIGN); } ); \
	status=$$?; rm -rf $$staging; exit $$status

wide-synth: kit wide-rtl
	@$(MAKE) --no-print-directory synth $(WIDE_VARS)

wide-place: kit wide-rtl
	@$(MAKE) --no-print-directory place $(WIDE_VARS)

wide: kit wide-rtl
	@$(MAKE) --no-print-directory route $(WIDE_VARS)

wide-gds: kit wide-rtl
	@$(MAKE) --no-print-directory gds $(WIDE_VARS)

ci-flow-wide: kit wide-rtl
	@$(MAKE) --no-print-directory ci-flow $(WIDE_VARS)

# The derivative's netlist against its own RTL, in a folder of its own
equivalence-wide: kit wide-rtl
	@$(MAKE) --no-print-directory equivalence $(WIDE_VARS) EQ_DIR=build/equivalence/wide_$(EQ_STAGE)

# The derivative's synthesized netlist against metal revision 1's RTL,
# with each SRAM clock pin put back on its gate's clock input and the gated
# counters under the array's names: every other point, the counters' and
# inferred gates taken as enables, must be equal.
equivalence-wide-metal: kit wide-rtl
	@$(MAKE) --no-print-directory wide-synth
	@$(MAKE) --no-print-directory equivalence-against-metal $(WIDE_VARS) EQ_DIR=build/equivalence/wide_metal

equivalence-against-metal:
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_INPUTS)
	@tclsh scripts/rtl_files.tcl $(METAL_DESIGN) $(EQ_DIR)/metal_files.f
	@$(subst -f $(RTL_LIST),-f $(EQ_DIR)/metal_files.f,$(EQ_REF_CMD)) > $(EQ_DIR)/ref.log 2>&1
	@tclsh scripts/drop_port.tcl scan_out $(SYNTH_DIR)/$(TOP).v $(EQ_DIR)/gated.v
	@python3 scripts/ungate_macros.py $(EQ_DIR)/gated.v $(EQ_DIR)/ungated.v
	@python3 scripts/metal_names.py $(EQ_DIR)/ungated.v $(EQ_INPUTS)/net.v
	@cp -r $(SYNTH_DIR)/hints $(EQ_INPUTS)/stages
	@echo "$$EQ_JOB" > $(EQ_DIR)/job.yaml
	@( $(EQ_CMD) ) > $(EQ_DIR)/run.log 2>&1; status=$$?; tail -2 $(EQ_DIR)/run.log; exit $$status

# Metal revision 2's netlist of EQ_STAGE against its own RTL, in a folder
# of its own
equivalence-revision-2: kit wide-metal-rtl
	@$(MAKE) --no-print-directory equivalence $(WIDE_METAL_VARS) EQ_DIR=build/equivalence/wide_metal_$(EQ_STAGE)

# The picture with the wide block's own folders, so that make finds its
# stages current and rebuilds none from the tall netlist
wide-picture: kit wide-rtl
	@$(MAKE) --no-print-directory picture $(WIDE_VARS)

# ===========================================================================
# Metal revision 2 of the wide derivative
# ===========================================================================

# odu_cae_wide_metal, metal revision 2 of the wide derivative, is laid out
# anew from its own RTL in the wide block's outline, floorplan and
# settings. Its RTL, bench and model are the wide derivative's with the
# patches of wide_metal/, applied to copies. The metal-only ECO that made
# it on the wide block's earlier routed database (wide_metal/metal_patch.sv
# and metal_patch.tsv, flow/odu_cae_wide/metal_settings.tcl and
# scripts/net_functions.py) is not part of this build.
WIDE_METAL_DIR     := build/wide_metal
WIDE_METAL_SOURCE  := $(WIDE_METAL_DIR)/source
WIDE_METAL_DESIGN  := $(WIDE_METAL_SOURCE)/design.json
WIDE_METAL_PATCHES := $(wildcard wide_metal/rtl.patch wide_metal/tb.patch wide_metal/model.patch)

wide-metal-rtl: wide-rtl
	@mkdir -p $(WIDE_METAL_SOURCE)
	@staging=$$(mktemp -d $(WIDE_METAL_SOURCE)/staging.XXXXXX) || exit 1; \
	( cp -r $(WIDE_SOURCE)/rtl $(WIDE_SOURCE)/tb $(WIDE_SOURCE)/model $$staging/ && \
	  $(foreach patch,$(WIDE_METAL_PATCHES),patch -s -p1 -d $$staging < $(patch) &&) \
	  for folder in rtl tb model; do \
	      diff -rq $$staging/$$folder $(WIDE_METAL_SOURCE)/$$folder > /dev/null 2>&1 || \
	      { rm -rf $(WIDE_METAL_SOURCE)/$$folder && mv -T $$staging/$$folder $(WIDE_METAL_SOURCE)/$$folder; } || exit 1; \
	  done && \
	  python3 scripts/metal_design.py design.json $(WIDE_METAL_SOURCE) > $$staging/design.json && \
	  { cmp -s $$staging/design.json $(WIDE_METAL_DESIGN) || mv $$staging/design.json $(WIDE_METAL_DESIGN); } ); \
	status=$$?; rm -rf $$staging; exit $$status

WIDE_METAL_VARS := BLOCK=$(WIDE_BLOCK) FLOW_DIR=$(WIDE_METAL_DIR) SYNTH_DIR=$(WIDE_METAL_DIR)/synth \
                   RTL_SOURCE=$(WIDE_METAL_DESIGN) SYNTH_KIT=$(KIT_DIR) SYNTH_GATE_MIN_BITS=$(WIDE_GATE_MIN_BITS)

# The patched RTL in full, as the reference of the level
wide-metal-synth: kit wide-metal-rtl
	@$(MAKE) --no-print-directory synth $(WIDE_METAL_VARS)

wide-metal-place: kit wide-metal-rtl
	@$(MAKE) --no-print-directory place $(WIDE_METAL_VARS)

wide-metal: kit wide-metal-rtl
	@$(MAKE) --no-print-directory route $(WIDE_METAL_VARS)

wide-metal-gds: kit wide-metal-rtl
	@$(MAKE) --no-print-directory gds $(WIDE_METAL_VARS)

ci-flow-wide-metal: kit wide-metal-rtl
	@$(MAKE) --no-print-directory ci-flow $(WIDE_METAL_VARS)

# Its checks compare its pins, macros and outline with the wide block's
# routed layout, which is built here where it is missing. Inside the wide
# block's own make the frozen flow's rule serves.
ifneq ($(FLOW_DIR),$(WIDE_DIR))
$(WIDE_DIR)/9_route.odb $(WIDE_DIR)/9_route.def $(WIDE_DIR)/9_route.v:
	$(MAKE) --no-print-directory wide
endif

# ===========================================================================
# Checks
# ===========================================================================

ci-flow: scan-stitch
	@FLOW_DB_IN=$(FLOW_DIR)/5_scan_stitch.odb $(PNR_CMD) -log $(FLOW_DIR)/logs/ci_checks.log flow/ci_checks.tcl > /dev/null 2>&1; \
	    status=$$?; grep -E '^(FAIL|ci_checks)' $(FLOW_DIR)/logs/ci_checks.log; exit $$status

# check_floorplan FOLDER, BLOCK, STAGE: the start and placed databases
define check_floorplan
FLOW_BLOCK=$(2) FLOW_DIR=$(1) FLOW_DB_IN=$(1)/3_scan_swap.odb CHECK_PHASE=start \
    $(PNR_CMD) -log $(1)/logs/check_start.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
    start=$$?; grep -E '^(PASS|FAIL|OPEN|Error|check_floorplan)' $(1)/logs/check_start.log; \
FLOW_BLOCK=$(2) FLOW_DIR=$(1) FLOW_DB_IN=$(1)/$(3).odb CHECK_PHASE=placed \
    $(PNR_CMD) -log $(1)/logs/check_placed.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
    placed=$$?; grep -E '^(PASS|FAIL|OPEN|Error|check_floorplan)' $(1)/logs/check_placed.log; \
test $$start -eq 0 -a $$placed -eq 0
endef

# check_floorplan_fails FOLDER, BLOCK, STAGE: the check on a database that
# the case damages first. The case moves a macro and a port and breaks a
# chain, and the target passes only if the check fails on exactly those
# three: the state bank turned off its keep-out, intake0_valid on the east
# edge, and chain 3 with the flops that it loses.
define check_floorplan_fails
FLOW_BLOCK=$(2) FLOW_DIR=$(1) FLOW_DB_IN=$(1)/$(3).odb CHECK_PHASE=placed CHECK_CASE=tests/cases/floorplan_faults.tcl \
    $(PNR_CMD) -log $(1)/logs/check_fails.log scripts/check_floorplan.tcl > /dev/null 2>&1; \
    status=$$?; grep -E '^(FAIL|OPEN|Error|check_floorplan)' $(1)/logs/check_fails.log; \
test $$status -eq 1 && \
test "$$(grep '^FAIL' $(1)/logs/check_fails.log | cut -d: -f1 | tr '\n' ,)" = \
    "FAIL orientation,FAIL keep-out,FAIL pin side,FAIL chain,FAIL chain cover," && \
grep -qxF 'FAIL orientation: g_tile\[0\].u_state_bank.u_macro is MY, not R0' $(1)/logs/check_fails.log && \
grep -qxF 'FAIL pin side: intake0_valid on east' $(1)/logs/check_fails.log && \
grep -q '^FAIL chain: 3 on clk: 0 flops' $(1)/logs/check_fails.log && \
echo "check_floorplan failed on the faulty case, as expected"
endef

check-floorplan: $(if $(filter 5_scan_stitch,$(CHECK_STAGE)),scan-stitch,place)
	@$(call check_floorplan,$(FLOW_DIR),$(BLOCK),$(CHECK_STAGE))

check-floorplan-fails: $(if $(filter 5_scan_stitch,$(CHECK_STAGE)),scan-stitch,place)
	@$(call check_floorplan_fails,$(FLOW_DIR),$(BLOCK),$(CHECK_STAGE))

# The wide block's databases are read as its flow left them.
check-floorplan-wide: $(WIDE_DIR)/3_scan_swap.odb $(WIDE_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(WIDE_DIR)/logs
	@$(call check_floorplan,$(WIDE_DIR),$(WIDE_BLOCK),$(CHECK_STAGE))

check-floorplan-fails-wide: $(WIDE_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(WIDE_DIR)/logs
	@$(call check_floorplan_fails,$(WIDE_DIR),$(WIDE_BLOCK),$(CHECK_STAGE))

check-floorplan-wide-metal: $(WIDE_METAL_DIR)/3_scan_swap.odb $(WIDE_METAL_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(WIDE_METAL_DIR)/logs
	@$(call check_floorplan,$(WIDE_METAL_DIR),$(WIDE_BLOCK),$(CHECK_STAGE))

check-floorplan-fails-wide-metal: $(WIDE_METAL_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(WIDE_METAL_DIR)/logs
	@$(call check_floorplan_fails,$(WIDE_METAL_DIR),$(WIDE_BLOCK),$(CHECK_STAGE))

# The generic reserve of the wide derivative, computed on the tall block's
# first global placement, once with a banned kind in its mix and once with
# the reset synchronizers taken as units. The target passes only if the
# reserve is refused on exactly those two grounds.
SPARE_FAILS := build/spares_fails

spares-fails: kit global-place
	@mkdir -p $(SPARE_FAILS)/reports
	@status=0; \
	for case in banned no_flop; do \
	    FLOW_BLOCK=odu_cae_wide SPARE_CASE=tests/cases/spares_$$case.tcl FLOW_DIR=$(SPARE_FAILS) \
	        FLOW_DB_IN=$(FLOW_DIR)/4_global_place.odb $(PNR_CMD) flow/spares.tcl > $(SPARE_FAILS)/$$case.log 2>&1 \
	        && status=1; \
	    grep -h '^Error' $(SPARE_FAILS)/$$case.log; \
	done; \
	test $$status -eq 0 && \
	grep -q 'XOR2xp5_ASAP7_75t_L is banned' $(SPARE_FAILS)/banned.log && \
	grep -q 'unit u_[a-z]*_reset_sync has no scan flop' $(SPARE_FAILS)/no_flop.log && \
	echo "spares.tcl refused both faulty cases, as expected"

# Protocol models, the credit proof and their fault versions, outside CI
model:
	$(MAKE) -C formal all faults

# Every landing check, with a closing count of passed and failed steps
ci:
	bash scripts/ci_steps.sh

# The layout part of CI, on the stitched database of the CI flow.
ci-layout:
	$(MAKE) ci-flow
	$(MAKE) check-floorplan CHECK_STAGE=5_scan_stitch
	$(MAKE) check-floorplan-fails CHECK_STAGE=5_scan_stitch
	$(MAKE) equivalence EQ_STAGE=5_scan_stitch

# ===========================================================================
# Sign-off
# ===========================================================================

SIGNOFF_OUT       ?= build/signoff/full
SIGNOFF_ECO_OUT   ?= build/signoff/eco
SIGNOFF_METAL_OUT ?= build/signoff/metal
SIGNOFF_WIDE_OUT  ?= build/signoff/wide
SIGNOFF_WIDE_METAL_OUT ?= build/signoff/wide_metal
SIGNOFF_LOCK      := build/signoff/run.lock
SIGNOFF_ARGS      ?=

# Every level with its own checks and then the whole sign-off in every mode
# and corner. The tall chain takes the frozen design on the installed kit,
# then the kit-update ECO and metal revision 1 on the updated kit, one
# after the other. The wide block depends on none of them, so make -j2
# signoff runs its chain, the wide derivative and then its metal revision
# 2, beside the tall one. A sign-off run can take more
# than 20 GB, and two side by side ran out of the machine's 47 GB, so each
# run waits for SIGNOFF_LOCK and they go one at a time while the flows of
# both chains go on. The kit, the patched RTL and the cell models are made
# here once, ahead of both chains.
# The checks remake nothing, so that an RTL edited after the build does
# not rebuild the layout under the sign-off. SIGNOFF_ARGS=--record renews
# runs/signoff.csv for each level.
signoff: signoff-tall signoff-wide-levels

signoff-tall: gds kit metal-rtl $(CELL_MODELS)
	@status=0; \
	    $(MAKE) --no-print-directory check-floorplan -o place -o scan-stitch || status=1; \
	    $(MAKE) --no-print-directory -k scan-shift four-state check-targets check-sram-spacing \
	        hold-report views-frozen -o route -o gds || status=1; \
	    mkdir -p $(dir $(SIGNOFF_LOCK)) && flock $(SIGNOFF_LOCK) signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	    $(MAKE) --no-print-directory eco-before eco-gds || status=1; \
	    $(MAKE) --no-print-directory -k check-eco scan-shift-eco check-sram-spacing-eco views-eco || status=1; \
	    mkdir -p $(dir $(SIGNOFF_LOCK)) && flock $(SIGNOFF_LOCK) signoff run signoff/$(TOP)_eco.toml --out $(SIGNOFF_ECO_OUT) $(SIGNOFF_ARGS) || status=1; \
	    $(MAKE) --no-print-directory metal-synth metal-gds || status=1; \
	    $(MAKE) --no-print-directory -k check-eco-metal scan-shift-metal four-state-metal \
	        check-sram-spacing-metal views-metal || status=1; \
	    mkdir -p $(dir $(SIGNOFF_LOCK)) && flock $(SIGNOFF_LOCK) signoff run signoff/$(TOP)_metal.toml --out $(SIGNOFF_METAL_OUT) $(SIGNOFF_ARGS) || status=1; \
	    exit $$status

signoff-wide: kit wide-rtl $(CELL_MODELS)
	@status=0; \
	    $(MAKE) --no-print-directory wide-gds || status=1; \
	    $(MAKE) --no-print-directory check-floorplan-wide || status=1; \
	    $(MAKE) --no-print-directory -k scan-shift-wide four-state-wide check-targets-wide \
	        check-sram-spacing-wide check-banned-wide check-gates-wide sram-gate-bench counter-gate-bench \
	        hold-report-wide gate-report-wide views-wide || status=1; \
	    mkdir -p $(dir $(SIGNOFF_LOCK)) && flock $(SIGNOFF_LOCK) signoff run signoff/$(WIDE_BLOCK).toml --out $(SIGNOFF_WIDE_OUT) $(SIGNOFF_ARGS) || status=1; \
	    exit $$status

# The wide block's two levels one after the other, since metal revision 2
# is compared with the wide block's routed layout
signoff-wide-levels:
	@status=0; \
	    $(MAKE) --no-print-directory signoff-wide || status=1; \
	    $(MAKE) --no-print-directory signoff-wide-metal || status=1; \
	    exit $$status

signoff-wide-metal: kit wide-metal-rtl $(CELL_MODELS)
	@status=0; \
	    $(MAKE) --no-print-directory wide-metal-gds || status=1; \
	    $(MAKE) --no-print-directory check-floorplan-wide-metal || status=1; \
	    $(MAKE) --no-print-directory -k checks-wide-metal hold-report-wide-metal gate-report-wide-metal \
	        views-wide-metal || status=1; \
	    mkdir -p $(dir $(SIGNOFF_LOCK)) && flock $(SIGNOFF_LOCK) signoff run signoff/$(WIDE_BLOCK)_metal.toml \
	        --out $(SIGNOFF_WIDE_METAL_OUT) $(SIGNOFF_ARGS) || status=1; \
	    exit $$status

# ===========================================================================
# Picture and equivalence
# ===========================================================================

PICTURE_STAGE ?= 9_route
PYTHON_EXE    ?= python3

# The picture shows the cells as a density and leaves the routing out.
picture: $(if $(filter 9_route,$(PICTURE_STAGE)),route,place)
	@mkdir -p $(FLOW_DIR)/logs
	@$(PYTHON_EXE) scripts/picture.py $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --macro ,$(MACROS)) \
	    $(FLOW_DIR)/$(PICTURE_STAGE).def $(FLOW_DIR)/$(TOP)_$(PICTURE_STAGE).png > $(FLOW_DIR)/logs/picture.log 2>&1; \
	    status=$$?; tail -1 $(FLOW_DIR)/logs/picture.log; exit $$status

# Hold buffers by class, and the hold loss at the SRAM inputs from the
# placement estimate to the extracted parasitics, on the routed design
hold-report: route
	@FLOW_DB_IN=$(FLOW_DIR)/9_route.odb HOLD_REPORT=$(FLOW_DIR)/reports/hold_classes.rpt \
	    $(PNR_CMD) -log $(FLOW_DIR)/logs/hold_classes.log scripts/hold_classes.tcl > /dev/null 2>&1
	@FLOW_DB_IN=$(FLOW_DIR)/9_route.odb HOLD_SPEF=$(FLOW_DIR)/9_route.spef \
	    HOLD_REPORT=$(FLOW_DIR)/reports/sram_hold_margin.rpt \
	    $(PNR_CMD) -log $(FLOW_DIR)/logs/sram_hold_margin.log scripts/sram_hold_margin.tcl > /dev/null 2>&1
	@cat $(FLOW_DIR)/reports/hold_classes.rpt $(FLOW_DIR)/reports/sram_hold_margin.rpt

# Clock arrival at SS and FF by class of sink, and the enable slack of the
# clock gates at SS, on the wide block's routed database
gate-report-wide: $(WIDE_DIR)/9_route.odb $(WIDE_DIR)/9_route.spef
	@$(MAKE) --no-print-directory gate-report BLOCK=$(WIDE_BLOCK) FLOW_DIR=$(WIDE_DIR)

gate-report-wide-metal: $(WIDE_METAL_DIR)/9_route.odb $(WIDE_METAL_DIR)/9_route.spef
	@$(MAKE) --no-print-directory gate-report BLOCK=$(WIDE_BLOCK) FLOW_DIR=$(WIDE_METAL_DIR)

gate-report:
	@FLOW_DB_IN=$(FLOW_DIR)/9_route.odb GATE_SPEF=$(FLOW_DIR)/9_route.spef \
	    GATE_REPORT=$(FLOW_DIR)/reports/gate_timing.rpt \
	    $(PNR_CMD) -log $(FLOW_DIR)/logs/gate_timing.log scripts/gate_timing.tcl > /dev/null 2>&1
	@cat $(FLOW_DIR)/reports/gate_timing.rpt

# Power of a sign-off run by class, unit and clock gate, with each gate's
# enable duty in the workload. It is analysis, not a check.
POWER_RUN ?= $(SIGNOFF_WIDE_OUT)

power-breakdown:
	@python3 scripts/power_breakdown.py $(POWER_RUN) --rst $(if $(DETAIL),--detail)

# The wide block's routed database as its flow left it
hold-report-wide: $(WIDE_DIR)/9_route.odb $(WIDE_DIR)/9_route.spef
	@$(MAKE) --no-print-directory hold-report BLOCK=$(WIDE_BLOCK) FLOW_DIR=$(WIDE_DIR) -o route

hold-report-wide-metal: $(WIDE_METAL_DIR)/9_route.odb $(WIDE_METAL_DIR)/9_route.spef
	@$(MAKE) --no-print-directory hold-report BLOCK=$(WIDE_BLOCK) FLOW_DIR=$(WIDE_METAL_DIR) -o route

equivalence: $(if $(filter 5_scan_stitch,$(EQ_STAGE)),scan-stitch,place)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_INPUTS)
	@$(EQ_REF_CMD) > $(EQ_DIR)/ref.log 2>&1
	@tclsh scripts/drop_port.tcl scan_out $(FLOW_DIR)/$(EQ_STAGE).v $(EQ_INPUTS)/net.v
	@cp -r $(SYNTH_DIR)/$(if $(SYNTH_GATE_MIN_BITS),hints,stages) $(EQ_INPUTS)/stages
	@echo "$$EQ_JOB" > $(EQ_DIR)/job.yaml
	@( $(EQ_CMD) ) > $(EQ_DIR)/run.log 2>&1; status=$$?; tail -5 $(EQ_DIR)/run.log; exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v $(FLOW_DIR)/*.sha \
	    $(FLOW_DIR)/logs $(FLOW_DIR)/reports build/equivalence $(KIT_DIR) $(ECO_DIR)
