# ============================================================================
# Makefile: dte implementation flow, checks and sign-off
# ============================================================================

TOP          := dte
BUILD        := build/$(TOP)
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIBS     := $(PLATFORM_DIR)/lib/NLDM

THREADS      ?= 4
SDC          ?= constraints/func.sdc
SHIFT_SDC    ?= constraints/shift.sdc
YOSYS        := yosys
OPENROAD     := openroad
PYTHON       := python3

# build is a link into the machine's cache, whose folder may not exist yet.
$(shell mkdir -p "$$(readlink -m build)/$(TOP)")

RTL_FILES    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Every OpenROAD stage reads the slow views, the kit's set-up files and the
# port budget helper that both SDCs source, so all of them go into its hash,
# and so do the tool versions.
SETUP        = flow/setup.tcl $(LIBS) $(KIT_FILES)
KIT_FILES   := $(PLATFORM_DIR)/liberty_suppressions.tcl $(PLATFORM_DIR)/setRC.tcl \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef /opt/signoff/sdc.tcl
export TOOL_VERSIONS := $(shell $(OPENROAD) -version 2>/dev/null | tail -1) $(shell $(YOSYS) -V 2>/dev/null)

export TOP PLATFORM_DIR RTL_FILES FLOW_HOME
export FLOW_DIR        := flow
export BUILD_DIR       := $(BUILD)
export LIB_DIR         := $(BUILD)/lib
export SDC_FILE        := $(SDC)
export SHIFT_SDC_FILE  := $(SHIFT_SDC)
export SKEW_SCHEDULE   := constraints/skew_schedule.tcl
export CLOCK_PERIOD_PS := 941
export QT_QPA_PLATFORM := offscreen

# The tools run with the OpenMP thread count and the generic libm code
# pinned. Left free, global routing changed with OMP_NUM_THREADS at a fixed
# -threads, and the tree repair with the CPU's FMA and AVX2 variants of libm
# (run 026), so a stage gave other results on a machine with other cores.
PINNED       := env OMP_NUM_THREADS=$(THREADS) GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-FMA4,-AVX

STAGE        := $(PYTHON) scripts/stage.py --build $(BUILD)
RUN_OPENROAD := $(PINNED) $(OPENROAD) -threads $(THREADS) -no_init -exit

.PHONY: synth floorplan scan_swap place ci scan_stitch detail_place placed check_floorplan libs corner_libs \
        clock_tree clock_repair global_route detail_route extract eco eco_extract eco_shift eco_shift_extract eco_slew via_repair final final_extract gds views signoff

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

# Fast and typical views, read from the clock tree on
CORNER_LIB_NAMES := $(foreach corner,FF TT,$(subst _SS_,_$(corner)_,$(filter asap7sc7p5t_%,$(LIB_NAMES))))
CORNER_LIBS      := $(addprefix $(LIB_DIR)/,$(CORNER_LIB_NAMES))

# SLVT views, read from the clock tree on for clock cells and repair
SLVT_LIB_NAMES := $(foreach corner,SS FF TT,$(subst _RVT_$(corner)_,_SLVT_$(corner)_,$(filter %_RVT_$(corner)_nldm_211120.lib %_RVT_$(corner)_nldm_220122.lib %_RVT_$(corner)_nldm_220123.lib,$(subst _SS_,_$(corner)_,$(LIB_NAMES)))))
SLVT_LIBS      := $(addprefix $(LIB_DIR)/slvt/,$(SLVT_LIB_NAMES))

libs: $(LIBS)

corner_libs: $(CORNER_LIBS) $(SLVT_LIBS)

# The kit's clock gates time their CLK to GCLK fall arc only when
# (ENA) + (!ENA * SE), and signoff reads the gates without that condition.
# With it, the flow's sessions put the mean clock arrival 2.0 ps later at FF
# than signoff did on the same layout, and with it every port budget (run
# 026). The copies in the build drop it from that arc.
UNCONDITIONAL_GATES := sed '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}'

$(LIB_DIR)/slvt/%.lib: $(KIT_LIBS)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< | $(UNCONDITIONAL_GATES) > $@

$(LIB_DIR)/slvt/%.lib: $(KIT_LIBS)/%.lib
	@mkdir -p $(@D)
	$(UNCONDITIONAL_GATES) $< > $@

$(LIB_DIR)/%.lib: $(KIT_LIBS)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< | $(UNCONDITIONAL_GATES) > $@

$(LIB_DIR)/%.lib: $(KIT_LIBS)/%.lib
	@mkdir -p $(@D)
	$(UNCONDITIONAL_GATES) $< > $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: libs
	@mkdir -p $(BUILD)/reports
	$(STAGE) synth --env TOP,RTL_FILES,CLOCK_PERIOD_PS \
	  --inputs $(RTL_FILES) flow/synth.tcl flow/cells_clock.v $(LIBS) \
	  --outputs $(BUILD)/synth.v $(BUILD)/synchronizers.txt \
	  -- $(PINNED) $(YOSYS) -q -l $(BUILD)/logs/synth.yosys.log -c flow/synth.tcl
	@grep -E "^ +[0-9]+ .* cells$$" $(BUILD)/reports/synth_cells.rpt | head -1

FLOORPLAN_KIT_FILES := $(addprefix $(PLATFORM_DIR)/,lef/asap7_tech_1x_201209.lef lef/asap7sc7p5t_28_L_1x_220121a.lef \
                         lef/asap7sc7p5t_28_R_1x_220121a.lef lef/fakeregfile_128x64.lef openRoad/make_tracks.tcl)

floorplan: synth
	$(STAGE) floorplan --env TOP \
	  --inputs $(BUILD)/synth.v $(SETUP) flow/floorplan.tcl $(FLOORPLAN_KIT_FILES) \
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
	  --inputs $(BUILD)/global_place.odb $(BUILD)/synchronizers.txt $(SETUP) flow/scan_stitch.tcl $(SKEW_SCHEDULE) \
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

clock_tree: detail_place corner_libs
	$(STAGE) clock_tree --env SDC_FILE,SKEW_SCHEDULE \
	  --inputs $(BUILD)/placed.odb $(SETUP) flow/slvt.tcl flow/clock_tree.tcl $(SDC) $(SKEW_SCHEDULE) $(SLVT_LIBS) \
	  --outputs $(BUILD)/clock_tree.odb \
	  -- $(RUN_OPENROAD) flow/clock_tree.tcl

clock_repair: clock_tree corner_libs
	FLOW_CORNERS="slow fast" $(STAGE) clock_repair --env SDC_FILE,FLOW_CORNERS \
	  --inputs $(BUILD)/clock_tree.odb $(SETUP) flow/slvt.tcl flow/clock_repair.tcl $(SDC) $(CORNER_LIBS) $(SLVT_LIBS) \
	  --outputs $(BUILD)/clock_repair.odb \
	  -- $(RUN_OPENROAD) flow/clock_repair.tcl

global_route: clock_repair
	FLOW_CORNERS="slow fast" $(STAGE) global_route --env SDC_FILE,FLOW_CORNERS \
	  --inputs $(BUILD)/clock_repair.odb $(SETUP) flow/slvt.tcl flow/global_route.tcl $(SDC) $(CORNER_LIBS) $(SLVT_LIBS) \
	  --outputs $(BUILD)/global_route.odb \
	  -- $(RUN_OPENROAD) flow/global_route.tcl

detail_route: global_route
	$(STAGE) detail_route \
	  --inputs $(BUILD)/global_route.odb $(SETUP) flow/slvt.tcl flow/detail_route.tcl \
	  --outputs $(BUILD)/detail_route.odb \
	  -- $(RUN_OPENROAD) flow/detail_route.tcl

# Extraction drops the router's patches from its own session's database, so
# it runs apart, hands the ECO stage a SPEF and reports timing from it.
extract: detail_route corner_libs
	EXTRACT_STAGE=detail_route FLOW_CORNERS="slow fast" $(STAGE) extract --env EXTRACT_STAGE,SDC_FILE,FLOW_CORNERS \
	  --inputs $(BUILD)/detail_route.odb $(SETUP) flow/slvt.tcl flow/extract.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(SDC) $(CORNER_LIBS) $(SLVT_LIBS) \
	  --outputs $(BUILD)/detail_route.spef \
	  -- $(RUN_OPENROAD) flow/extract.tcl

ECO_EDITS := $(sort $(wildcard flow/eco/*.tcl))

eco: extract
	FLOW_CORNERS="slow fast" $(STAGE) eco --env SDC_FILE,FLOW_CORNERS \
	  --inputs $(BUILD)/detail_route.odb $(BUILD)/detail_route.spef $(SETUP) flow/slvt.tcl flow/eco.tcl flow/eco_route.tcl $(ECO_EDITS) $(SDC) $(CORNER_LIBS) $(SLVT_LIBS) \
	  --outputs $(BUILD)/eco.odb $(BUILD)/reports/port_setup.txt \
	  -- $(RUN_OPENROAD) flow/eco.tcl

eco_extract: eco corner_libs
	EXTRACT_STAGE=eco FLOW_CORNERS="slow fast" $(STAGE) eco_extract --env EXTRACT_STAGE,SDC_FILE,FLOW_CORNERS \
	  --inputs $(BUILD)/eco.odb $(SETUP) flow/slvt.tcl flow/extract.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(SDC) $(CORNER_LIBS) $(SLVT_LIBS) \
	  --outputs $(BUILD)/eco.spef \
	  -- $(RUN_OPENROAD) flow/extract.tcl

# Hold in shift mode is repaired on the routed database, with the shift SDC
# in a session of its own.
eco_shift: eco_extract
	FLOW_CORNERS="slow fast" $(STAGE) eco_shift --env SHIFT_SDC_FILE,FLOW_CORNERS \
	  --inputs $(BUILD)/eco.odb $(BUILD)/eco.spef $(BUILD)/synchronizers.txt $(BUILD)/reports/port_setup.txt $(SETUP) flow/slvt.tcl flow/eco_shift.tcl flow/eco_route.tcl $(SHIFT_SDC) $(CORNER_LIBS) $(SLVT_LIBS) \
	  --outputs $(BUILD)/eco_shift.odb \
	  -- $(RUN_OPENROAD) flow/eco_shift.tcl

eco_shift_extract: eco_shift corner_libs
	EXTRACT_STAGE=eco_shift FLOW_CORNERS="slow fast" $(STAGE) eco_shift_extract --env EXTRACT_STAGE,SDC_FILE,FLOW_CORNERS \
	  --inputs $(BUILD)/eco_shift.odb $(SETUP) flow/slvt.tcl flow/extract.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(SDC) $(CORNER_LIBS) $(SLVT_LIBS) \
	  --outputs $(BUILD)/eco_shift.spef \
	  -- $(RUN_OPENROAD) flow/extract.tcl

# Loads that the wire makes slow, with a fast driver, are moved to a buffer
# near them, judged on the extraction of the shift ECO's database.
eco_slew: eco_shift_extract
	FLOW_CORNERS="slow fast" $(STAGE) eco_slew --env SDC_FILE,FLOW_CORNERS \
	  --inputs $(BUILD)/eco_shift.odb $(BUILD)/eco_shift.spef $(SETUP) flow/slvt.tcl flow/eco_slew.tcl flow/eco_route.tcl $(SDC) $(CORNER_LIBS) $(SLVT_LIBS) \
	  --outputs $(BUILD)/eco_slew.odb \
	  -- $(RUN_OPENROAD) flow/eco_slew.tcl

# V1 cuts that the router put on a corner of another V1 (rule V1.S.2, which
# the technology LEF does not carry) are blocked, and the router moves them.
via_repair: eco_slew
	$(STAGE) via_repair \
	  --inputs $(BUILD)/eco_slew.odb $(SETUP) flow/via_repair.tcl flow/eco_route.tcl \
	  --outputs $(BUILD)/via_repair.odb \
	  -- $(RUN_OPENROAD) flow/via_repair.tcl

final: via_repair
	$(STAGE) final \
	  --inputs $(BUILD)/via_repair.odb $(SETUP) flow/slvt.tcl flow/final.tcl \
	  --outputs $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/reports/final.png \
	  -- $(RUN_OPENROAD) flow/final.tcl

final_extract: final corner_libs
	EXTRACT_STAGE=final FLOW_CORNERS="slow fast" $(STAGE) final_extract --env EXTRACT_STAGE,SDC_FILE,FLOW_CORNERS \
	  --inputs $(BUILD)/final.odb $(SETUP) flow/slvt.tcl flow/extract.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(SDC) $(CORNER_LIBS) $(SLVT_LIBS) \
	  --outputs $(BUILD)/final.spef \
	  -- $(RUN_OPENROAD) flow/extract.tcl

gds: final
	$(STAGE) gds --env TOP,PLATFORM_DIR \
	  --inputs $(BUILD)/final.def flow/gds.sh \
	  --outputs $(BUILD)/final.gds \
	  -- bash flow/gds.sh $(BUILD)

# Hand-off views
VIEW_CORNERS := slow typical fast

# Each corner's timing view is written in a session of its own. The kit's
# extraction rules have one corner, so every corner's SPEF is the one
# extraction of final_extract under that corner's name, as signoff's own
# SS, TT and FF extractions are byte-identical. The SDCs go out as signoff
# reads them, and they source /opt/signoff/sdc.tcl for at_mean_arrival.
views: final_extract gds corner_libs
	@mkdir -p $(BUILD)/views $(BUILD)/logs
	for corner in $(VIEW_CORNERS); do \
	  FLOW_CORNERS=$$corner $(RUN_OPENROAD) flow/views.tcl > $(BUILD)/logs/views_$$corner.log 2>&1 || exit 1; \
	  cp $(BUILD)/final.spef $(BUILD)/views/$(TOP)_$$corner.spef; \
	done
	cp $(BUILD)/final.gds $(BUILD)/views/$(TOP).gds
	cp $(BUILD)/final.v $(BUILD)/views/$(TOP).v
	cp $(SDC) $(BUILD)/views/$(TOP)_func.sdc
	cp $(SHIFT_SDC) $(BUILD)/views/$(TOP)_shift.sdc
	bash tests/views/load_views.sh --views $(BUILD)/views --threads $(THREADS)

# README picture of the final database (doc/images/layout.png). It draws
# the database as built and builds nothing: the thread count is part of each
# stage's hash, so a chain through the stages at another THREADS would run
# the whole flow again. The script needs the GUI, which runs offscreen, for
# its highlights and labels, and ImageMagick to lay its views together.
.PHONY: picture
picture:
	@test -f $(BUILD)/final.odb || { echo "picture: no $(BUILD)/final.odb, run make final first" >&2; exit 1; }
	CHECK_DB=$(BUILD)/final.odb PICTURE=doc/images/layout.png $(OPENROAD) -gui -threads $(THREADS) -no_init -exit scripts/layout_picture.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every check runs, the own ones beside the signoff run, and the target fails
# at the end if any of them failed.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

.PHONY: signoff-run own-checks
signoff: gds final_extract corner_libs
	$(MAKE) -k -j 2 --output-sync=target signoff-run own-checks

signoff-run:
	signoff run signoff/dte.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

own-checks:
	@status=0; \
	$(MAKE) check_clocks || status=1; \
	$(MAKE) check_area   || status=1; \
	$(MAKE) scan_shift   || status=1; \
	$(MAKE) latency      || status=1; \
	$(MAKE) xcheck       || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# CHECK_DB and START_DB may name other databases, to try the check itself.
CHECK_DB ?= $(BUILD)/placed.odb
START_DB ?= $(BUILD)/scan_swap.odb

check_floorplan:
	CHECK_DB=$(CHECK_DB) START_DB=$(START_DB) $(RUN_OPENROAD) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci ci-signoff ci-place ci-early ci-floorplan latency xcheck model mutant_proofs

ci: ci-signoff ci-place ci-early ci-floorplan

# The checks run beside placement (make -j 2), so their jobs and the
# placer's threads share the machine.
CI_JOBS ?= 8

ci-signoff:
	signoff run signoff/dte.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS)

ci-place: place

# The early check reads the placed database once the chains are stitched,
# so that the scan ports have paths to judge.
ci-early: ci-place scan_stitch
	signoff run signoff/dte.toml --early $(BUILD)/scan_stitch.odb

# The floorplan check reads the legal, stitched placement, since the keep-out,
# tap and chain checks fail on a database that is neither.
ci-floorplan: detail_place
	$(MAKE) check_floorplan

# ----------------------------------------------------------------------------
# Own tests
# ----------------------------------------------------------------------------

SIGNOFF_DB ?= $(BUILD)/final.odb

.PHONY: scan_shift check_clocks check_area

check_clocks: corner_libs
	CHECK_DB=$(SIGNOFF_DB) THREADS=$(THREADS) $(RUN_OPENROAD) scripts/check_clocks.tcl

check_area:
	CHECK_DB=$(SIGNOFF_DB) START_DB=$(BUILD)/floorplan.odb $(RUN_OPENROAD) scripts/check_area.tcl

scan_shift:
	bash tests/scan/run.sh --netlist $(BUILD)/final.v --chains $(BUILD)/scan_chains.txt

latency:
	bash tests/latency/run.sh

xcheck:
	bash tests/xcheck/run.sh

model:
	$(PYTHON) model/test_dte_model.py

# Proofs that the two surviving mutants cannot be seen in func mode, each
# with controls that must fail (about 6 minutes, outside CI)
mutant_proofs:
	MUTANT_PROOF_DIR=$(BUILD)/mutant_proofs bash tests/mutants/run.sh
