# ============================================================================
# Makefile: dte implementation flow through placement
# ============================================================================

TOP          := dte
BUILD        := build/$(TOP)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIBS     := $(PLATFORM_DIR)/lib/NLDM

THREADS      ?= 4
SDC          ?= constraints/func.sdc
YOSYS        := yosys
OPENROAD     := openroad
PYTHON       := python3

# build is a link into the machine's cache, whose folder may not exist yet.
$(shell mkdir -p "$$(readlink -m build)/$(TOP)")

RTL_FILES    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETUP        := flow/setup.tcl

export TOP PLATFORM_DIR RTL_FILES
export FLOW_DIR        := flow
export BUILD_DIR       := $(BUILD)
export LIB_DIR         := $(BUILD)/lib
export SDC_FILE        := $(SDC)
export SKEW_SCHEDULE   := constraints/skew_schedule.tcl
export CLOCK_PERIOD_PS := 941
export QT_QPA_PLATFORM := offscreen

STAGE        := $(PYTHON) scripts/stage.py --build $(BUILD)
RUN_OPENROAD := $(OPENROAD) -threads $(THREADS) -no_init -exit

.PHONY: synth floorplan scan_swap place ci scan_stitch detail_place placed check_floorplan libs

# ----------------------------------------------------------------------------
# Slow corner libraries
# ----------------------------------------------------------------------------

# ABC reads no compressed Liberty, so the slow LVT and RVT views are unpacked
# into the build.
LIB_NAMES := $(foreach vt,LVT RVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
               OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,asap7sc7p5t_$(group).lib)) \
             asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
             fakeregfile_128x64.lib
LIBS      := $(addprefix $(LIB_DIR)/,$(LIB_NAMES))

libs: $(LIBS)

$(LIB_DIR)/%.lib: $(KIT_LIBS)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(KIT_LIBS)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: libs
	@mkdir -p $(BUILD)/reports
	$(STAGE) synth --env TOP,RTL_FILES,CLOCK_PERIOD_PS \
	  --inputs $(RTL_FILES) flow/synth.tcl flow/cells_clock.v $(LIBS) \
	  --outputs $(BUILD)/synth.v \
	  -- $(YOSYS) -q -l $(BUILD)/logs/synth.yosys.log -c flow/synth.tcl
	@grep -E "^ +[0-9]+ .* cells$$" $(BUILD)/reports/synth_cells.rpt | head -1

floorplan: synth
	$(STAGE) floorplan --env TOP \
	  --inputs $(BUILD)/synth.v $(SETUP) flow/floorplan.tcl \
	  --outputs $(BUILD)/floorplan.odb \
	  -- $(RUN_OPENROAD) flow/floorplan.tcl

scan_swap: floorplan
	$(STAGE) scan_swap \
	  --inputs $(BUILD)/floorplan.odb $(SETUP) flow/scan_swap.tcl \
	  --outputs $(BUILD)/scan_swap.odb \
	  -- $(RUN_OPENROAD) flow/scan_swap.tcl

place: scan_swap
	$(STAGE) global_place --env SDC_FILE \
	  --inputs $(BUILD)/scan_swap.odb $(SETUP) flow/global_place.tcl $(SDC) \
	  --outputs $(BUILD)/global_place.odb \
	  -- $(RUN_OPENROAD) flow/global_place.tcl

scan_stitch: place
	$(STAGE) scan_stitch --env SKEW_SCHEDULE \
	  --inputs $(BUILD)/global_place.odb $(SETUP) flow/scan_stitch.tcl $(SKEW_SCHEDULE) \
	  --outputs $(BUILD)/scan_stitch.odb $(BUILD)/scan_chains.txt \
	  -- $(RUN_OPENROAD) flow/scan_stitch.tcl

detail_place: scan_stitch
	$(STAGE) detail_place --env SDC_FILE \
	  --inputs $(BUILD)/scan_stitch.odb $(SETUP) flow/detail_place.tcl $(SDC) \
	  --outputs $(BUILD)/placed.odb \
	  -- $(RUN_OPENROAD) flow/detail_place.tcl

placed: detail_place
	$(STAGE) placed_report --env SDC_FILE,SKEW_SCHEDULE \
	  --inputs $(BUILD)/placed.odb $(SETUP) flow/placed_report.tcl $(SDC) $(SKEW_SCHEDULE) \
	  --outputs $(BUILD)/reports/placed_timing.rpt $(BUILD)/reports/placed.png \
	  -- $(RUN_OPENROAD) flow/placed_report.tcl
	@cat $(BUILD)/reports/placed_summary.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# CHECK_DB and START_DB may name other databases, to try the check itself.
CHECK_DB ?= $(BUILD)/global_place.odb
START_DB ?= $(BUILD)/scan_swap.odb

check_floorplan:
	CHECK_DB=$(CHECK_DB) START_DB=$(START_DB) $(RUN_OPENROAD) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci ci-signoff ci-place ci-early ci-floorplan latency xcheck model

ci: ci-signoff ci-place ci-early ci-floorplan

ci-signoff:
	signoff run signoff/dte.toml --only lock,design,bench,mutants -j 4

ci-place: place

# The early check reads the placed database once the chains are stitched,
# so that the scan ports have paths to judge.
ci-early: ci-place scan_stitch
	signoff run signoff/dte.toml --early $(BUILD)/scan_stitch.odb

ci-floorplan: ci-place
	$(MAKE) check_floorplan

# ----------------------------------------------------------------------------
# Own tests
# ----------------------------------------------------------------------------

latency:
	bash tests/latency/run.sh

xcheck:
	bash tests/xcheck/run.sh

model:
	$(PYTHON) model/test_dte_model.py
