FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
NUM_CORES ?= 8
PYTHON ?= python3

export TMPDIR = /tmp
export OMP_NUM_THREADS = $(NUM_CORES)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/jinhua_corr/base
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/jinhua_corr/base
CHECKS = $(CURDIR)/build/checks

OPENROAD ?= openroad -threads $(NUM_CORES)
LAYER = $(word 2,$(shell $(ORFS) print-$(1) 2>/dev/null | grep '^$(1):'))

# the test command of the repository: model tests, function sign-off with mutants,
# the flow through global placement with its checks, and the early sign-off run
ci:
	bash scripts/ci.sh

.PHONY: ci synth floorplan-size floorplan place cts route final gds ci-place check-floorplan place-report \
	own-checks scan-sim xcheck pads-check spare-count spare-report base-checksums bonding bench-cycles gate-duty power-groups gate-report pad-cell-drc signoff top-layer-listing views picture \
	route-demand

synth:
	$(ORFS) synth

# die, core and pad positions follow the synthesized netlist
floorplan-size: synth
	$(PYTHON) flow/floorplan.py --netlist $(RESULTS)/1_2_yosys.v
	@if [ -f $(RESULTS)/2_1_floorplan.odb ] && \
		[ -n "$$(find flow/config.mk flow/floorplan.mk flow/pads flow/hooks -newer $(RESULTS)/2_1_floorplan.odb)" ]; then \
		$(ORFS) clean_floorplan; fi

# every spare cluster and revision cell, counted by name once the floorplan step has run
floorplan: floorplan-size
	$(ORFS) floorplan
	$(MAKE) --no-print-directory spare-count SPARE_ODB=$(RESULTS)/2_floorplan.odb

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# seal ring and fill go into the streamed chip's own top cell
GDS_SOURCE ?= $(RESULTS)/6_final.gds
GDS_FINISHED ?= $(RESULTS)/jinhua_corr.gds
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_AREA = $(shell sed -n 's/^export DIE_AREA = //p' flow/floorplan.mk)
DIE_WIDTH = $(shell echo $(DIE_AREA) | awk '{print $$3 - $$1}')
DIE_HEIGHT = $(shell echo $(DIE_AREA) | awk '{print $$4 - $$2}')

gds: $(GDS_FINISHED)

$(RESULTS)/6_final.gds:
	$(MAKE) --no-print-directory final

# the kit's script hands its width to the PCell's Y length, so the die height goes there
$(GDS_FINISHED): $(GDS_SOURCE) flow/gds/fill.py flow/floorplan.mk
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		-rd input=$(abspath $<) -rd output=$(abspath $(@:.gds=_sealed.gds)) \
		-rd width=$(DIE_HEIGHT) -rd height=$(DIE_WIDTH) \
		-rd offset_x=$(word 1,$(DIE_AREA)) -rd offset_y=$(word 2,$(DIE_AREA))
	$(PYTHON) flow/gds/fill.py --input $(@:.gds=_sealed.gds) --output $@

# constraints, macros and supplies held to their rules after global placement, which also
# stitches the scan chains, then the floorplan and scan targets on the same database
GLOBAL_PLACED = $(RESULTS)/3_3_place_gp.odb
ci-place: floorplan
	$(ORFS) $(GLOBAL_PLACED)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ci_place_checks.tcl CI_ODB=$(notdir $(GLOBAL_PLACED))
	test -f $(REPORTS)/ci_place.ok
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_STAGE=global-placement

# at global placement the checks that need legal positions or routes are listed as left
FLOORPLAN_STAGE ?= routed
FLOORPLAN_START ?= $(RESULTS)/2_floorplan.odb
PLACED ?= $(RESULTS)/3_place.odb
ROUTED ?= $(RESULTS)/6_final.odb
check-floorplan:
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --start-odb $(FLOORPLAN_START) \
		$(if $(filter global-placement,$(FLOORPLAN_STAGE)),--global-placement $(GLOBAL_PLACED),--odb $(PLACED) --routed-odb $(ROUTED)) \
		--min-layer $(call LAYER,MIN_ROUTING_LAYER) --max-layer $(call LAYER,MAX_ROUTING_LAYER)

# checks of the targets that the sign-off command does not measure
OWN_CHECKS = pads-check check-floorplan spare-count spare-report xcheck bench-cycles scan-sim
own-checks:
	@failed=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -s $$check || failed=1; done; exit $$failed

FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_NETLIST ?= $(CHECKS)/jinhua_corr_final.v
scan-sim:
	@mkdir -p $(CHECKS)
	@NETLIST_ODB=$(FINAL_ODB) NETLIST=$(FINAL_NETLIST) openroad -threads 1 -no_init -no_splash -exit \
		scripts/write_netlist.tcl >$(CHECKS)/write_netlist.log 2>&1 || \
		{ echo "FAIL scan-sim: no netlist from $(FINAL_ODB), see $(CHECKS)/write_netlist.log"; exit 1; }
	@$(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --out $(CHECKS)/scan

xcheck:
	@$(PYTHON) scripts/xcheck.py --out $(CHECKS)/xcheck

# the pad list alone with PADS_ODB empty
PADS_ODB ?= $(FINAL_ODB)
pads-check:
	@if [ -n "$(PADS_ODB)" ]; then openroad -no_init -python -no_splash -exit scripts/check_pads.py \
		--odb $(PADS_ODB); else $(PYTHON) scripts/check_pads.py; fi

# spare clusters and revision cells by name, the cells in use off their ties and every other
# spare tied, on the final database unless SPARE_ODB is given
SPARE_ODB ?=
spare-count:
	@openroad -threads 1 -no_init -python -no_splash -exit scripts/spare_count.py --odb $(or $(SPARE_ODB),$(FINAL_ODB))

# clusters, spare cells by type, the cells in use and the spares left, and the farthest register
# from an unused spare flip-flop of its clock, on the final database unless SPARE_ODB is given
spare-report:
	@openroad -threads 1 -no_init -python -no_splash -exit scripts/spare_report.py --odb $(or $(SPARE_ODB),$(FINAL_ODB)) \
		--out $(CHECKS)/spare_report.txt

# a checksum of each layer below Metal1 of the finished GDS, which a metal-only change must keep
GDS ?= $(GDS_FINISHED)
base-checksums:
	@$(PYTHON) scripts/base_layer_checksums.py --gds $(GDS) --out $(CHECKS)/base_layers.txt

# bond pad centres for the package and the bonding diagram, from the routed database
BONDING = $(CURDIR)/build/bonding
bonding:
	openroad -threads 1 -no_init -python -no_splash -exit scripts/bonding_plan.py --odb $(FINAL_ODB) --out $(BONDING)
	klayout -zz -r scripts/bonding_diagram.py -rd plan=$(BONDING)/bonding_plan.csv \
		-rd png=doc/images/jinhua_corr_bonding.png

# reads BENCH_LOG when given, else runs the workload
BENCH_LOG ?=
bench-cycles:
	@$(PYTHON) scripts/bench_cycles.py --out $(CHECKS)/bench $(if $(BENCH_LOG),--log $(BENCH_LOG))

# the kit's DRC with recommended rules on its own I/O cells, each with a bond pad placed as in the ring
pad-cell-drc:
	$(PYTHON) scripts/pad_cell_drc.py --out $(CURDIR)/build/pad_cell_drc

# timing in the flow's and the functional constraints, the worst paths and a picture of the placement
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef,$(PLATFORM_LEF)/sg13g2_stdcell.lef,$(PLATFORM_LEF)/sg13g2_io.lef,$\
	$(PLATFORM_LEF)/bondpad_70x70.lef,$(SRAM_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef,$\
	$(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_timing.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_timing.tcl TIMING_SDC=$(CURDIR)/flow/constraints/func.sdc \
		WORST_PATHS=$(WORK_HOME)/place_worst_paths.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_timing.tcl TIMING_SDC=$(CURDIR)/flow/constraints/func.sdc \
		TIMING_CORNER=fast
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS)/3_place.odb $(RESULTS)/3_place.def > $(WORK_HOME)/write_def.tcl
	$(OPENROAD) -no_init -exit $(WORK_HOME)/write_def.tcl
	openroad -threads 1 -no_init -python -no_splash -exit scripts/spare_report.py --odb $(RESULTS)/3_place.odb \
		--out $(CHECKS)/spare_report.txt --boxes $(WORK_HOME)/spare_boxes.txt
	klayout -zz -r scripts/layout_png.py -rd layout=$(RESULTS)/3_place.def -rd lefs=$(PICTURE_LEFS) \
		-rd png=$(WORK_HOME)/jinhua_corr_place.png -rd boxes=$(WORK_HOME)/spare_boxes.txt

# global-route demand: nets across the gap between the bank columns, and a picture of
# the guide length in each tile
GLOBAL_ROUTED ?= $(RESULTS)/5_1_grt.odb
route-demand:
	$(OPENROAD) -python -no_splash -exit scripts/gap_demand.py --odb $(GLOBAL_ROUTED)
	$(OPENROAD) -python -no_splash -exit scripts/route_demand_png.py --odb $(GLOBAL_ROUTED) \
		--png $(WORK_HOME)/jinhua_corr_route_demand.png

# the whole sign-off on the routed, filled chip, then the checks of the project's own
# the whole run writes its figures to runs/signoff.csv, which is then committed, and
# the base layers' checksums of the finished GDS are written for a later metal-only change
SIGNOFF_OUT ?= build/signoff/jinhua_corr
SIGNOFF_FLAGS ?= --record
signoff: gds
	signoff run signoff/jinhua_corr.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); status=$$?; \
		$(MAKE) --no-print-directory own-checks || status=1; \
		$(MAKE) --no-print-directory top-layer-listing || status=1; \
		$(MAKE) --no-print-directory base-checksums || status=1; exit $$status

# the routing item top_layer against the signal pads' bond pads, from the whole run's report
top-layer-listing: bonding
	@$(PYTHON) scripts/check_top_layer_listing.py --report $(SIGNOFF_OUT)/report.json \
		--bonding $(BONDING)/bonding_plan.csv

# hand-off views of the final database: the abstract, the netlists and the extraction in one
# session, then each corner's model and readout delays in sessions of their own
VIEWS = $(CURDIR)/build/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_FILES = jinhua_corr.gds jinhua_corr.lef jinhua_corr.v jinhua_corr_pg.v func.sdc shift.sdc readout_timing.rst \
	$(foreach corner,$(VIEW_CORNERS),jinhua_corr_$(corner).lib jinhua_corr_$(corner).spef)
VIEW_SDC = $(CURDIR)/flow/constraints/func.sdc
# the source of the figures in doc/readout_timing.rst
VIEWS_SOURCE ?= the routed database of commit $(shell git rev-parse --short HEAD)
views: gds
	rm -rf $(VIEWS) $(REPORTS)/readout_*.tsv
	mkdir -p $(VIEWS)
	VIEWS_DIR=$(VIEWS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views
	for corner in $(VIEW_CORNERS); do \
		VIEWS_DIR=$(VIEWS) VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_SDC) $(ORFS) run \
			RUN_SCRIPT=$(CURDIR)/scripts/write_model.tcl RUN_LOG_NAME_STEM=views_model_$$corner || exit 1; \
		VIEWS_DIR=$(VIEWS) VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_SDC) READOUT_TSV=$(REPORTS)/readout_$$corner.tsv $(ORFS) run \
			RUN_SCRIPT=$(CURDIR)/scripts/readout_timing.tcl RUN_LOG_NAME_STEM=views_readout_$$corner || exit 1; \
	done
	$(PYTHON) scripts/readout_timing.py --source "$(VIEWS_SOURCE)" --out doc/readout_timing.rst \
		$(foreach corner,$(VIEW_CORNERS),$(REPORTS)/readout_$(corner).tsv)
	cp $(GDS_FINISHED) doc/readout_timing.rst flow/constraints/func.sdc flow/constraints/shift.sdc $(VIEWS)/
	$(PYTHON) scripts/write_manifest.py --views $(VIEWS) --database $(FINAL_ODB) $(VIEW_FILES)

# duty of each clock gate's enable over the workload run, from the RTL
gate-duty:
	@$(PYTHON) scripts/gate_duty.py --out $(CHECKS)/gate_duty

# power by register group of one stage's database at the typical corner. the pin
# activities are those that sign-off's power check simulates on the same netlist
# (activity/activity.tcl of signoff run --only power -D final_odb=STAGE.odb
# --out build/signoff/power_stage, which stops at extraction before routing);
# with POWER_SPEF the parasitics are read instead of estimated
POWER_ODB ?= $(RESULTS)/4_cts.odb
POWER_ACTIVITY ?= $(CURDIR)/build/signoff/power_stage/activity/activity.tcl
POWER_SPEF ?=
POWER_TABLE ?= $(CURDIR)/build/power/$(basename $(notdir $(POWER_ODB))).tsv
power-groups:
	mkdir -p $(dir $(POWER_TABLE))
	POWER_ODB=$(POWER_ODB) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(CURDIR)/flow/constraints/func.sdc \
		POWER_REPORT=$(POWER_TABLE) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/power_groups.tcl RUN_LOG_NAME_STEM=power_groups
	$(PYTHON) scripts/power_groups.py $(POWER_TABLE)

# clock gates after the tree at one corner: place against the registers, subtree
# latency and slew, the gating check at the enable, and the chip's worst slack
GATE_ODB ?= $(FINAL_ODB)
GATE_CORNER ?= slow
gate-report:
	GATE_ODB=$(GATE_ODB) GATE_SDC=$(CURDIR)/flow/constraints/func.sdc TIMING_CORNER=$(GATE_CORNER) \
		GATE_REPORT=$(REPORTS)/gate_report_$(GATE_CORNER).txt $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/gate_report.tcl \
		RUN_LOG_NAME_STEM=gate_report
	cat $(REPORTS)/gate_report_$(GATE_CORNER).txt

# the picture of the finished chip in the README
picture: gds
	klayout -zz -r scripts/gds_png.py -rd gds=$(GDS_FINISHED) -rd png=doc/images/jinhua_corr_route.png

# any other target of the flow, for example clean_floorplan or gui_place
orfs-%:
	$(ORFS) $*
