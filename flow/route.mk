# ------------------------------------------------------------------------
# route.mk
# Clock tree, routing and finishing targets
# ------------------------------------------------------------------------

SHIFT_SDC   ?= constraints/cortes_teq_shift.sdc
# Read after the tree only (eco_shift.tcl), as in the sign-off's shift mode
SHIFT_MACROS_SDC ?= constraints/cortes_teq_shift_macros.sdc
SUMMARY_TCL  = flow/scripts/summary.tcl
PYTHON_EXE  ?= python3

# Results repeat exactly only at a fixed thread count, so each stage from
# the tree on has its own: 6 for the tree and the global route, 14 for
# the detailed routes (route, eco, eco-clean) and 8 for the shift repair
# and the finish.
CTS_CORES   ?= 6
DR_CORES    ?= 14
ROUTE_CORES ?= 8

# The router keeps each worker's data until its checkerboard batch of
# workers (a quarter of the die) has ended, and glibc's heap keeps the
# freed pages, so the route stage grew to 44.9 GB. With jemalloc they go
# back to the system after each batch, and the first half of the route
# peaked at 33.5 GiB (run Q4), but the whole stage at 36.3 GiB or more
# (R6, killed at 90% of its first iteration). The route stage also takes
# the grid above M7 out of the router's view (upper_grid.tcl). The
# thread count has no effect on the peak. jemalloc keeps the pages that
# a finished worker frees for 10 s by default, and fourteen threads free
# a worker's grid every few seconds, so they are returned at once.
JEMALLOC    ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
JEMALLOC_CONF ?= dirty_decay_ms:0,muzzy_decay_ms:0
# What a worker keeps is mostly the shapes that it reads around its
# area, which its neighbours read too. The detailed routes take gcells
# twice as wide as the global router's (router_grid.tcl), so that a
# worker reads half as many shapes twice.
DR_GCELL_FACTOR ?= 2
DR_ENV       = DR_GCELL_FACTOR=$(DR_GCELL_FACTOR) MALLOC_CONF=$(JEMALLOC_CONF) LD_PRELOAD=$(if $(wildcard $(JEMALLOC)),$(JEMALLOC),$(error $(JEMALLOC) not found: install libjemalloc2))

# How much earlier than its budget a scan input may come when the tree
# and global-route stages and eco repair its hold (ps); see cts.tcl.
SCAN_EARLY  ?= 40

# $(1) is the thread count. route_held runs a stage script under
# held_route.py, which routes a few nets with every other wire held, and
# $(2) names the stage's log, which it reads for the router's errors.
route_env = SCAN_EARLY=$(SCAN_EARLY) SHIFT_SDC_FILE=$(SHIFT_SDC) SHIFT_MACROS_SDC_FILE=$(SHIFT_MACROS_SDC) FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) \
  FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(1)
route_openroad = $(route_env) openroad -no_init -no_splash -threads $(1) -exit
route_held = $(route_env) STAGE_LOG=$(FLOW_DIR)/logs/$(2).log $(DR_ENV) \
  openroad -python -no_splash -threads $(1) flow/scripts/held_route.py

.PHONY: cts grt route eco-shift eco eco-clean eco-vt finish views check-views check-views-test check-final eco-vt-guard-test

cts: place
	$(call stage,cts,$(STAMPS)/place flow/scripts/cts.tcl flow/scripts/cts_shift.tcl flow/scripts/clock_pins.tcl $(SUMMARY_TCL) $(LIBRARY_TCL) $(SDC) $(SHIFT_SDC) $(SHIFT_MACROS_SDC),$(CTS_CORES) $(SCAN_EARLY),$(FLOW_DIR)/6_cts.odb,\
	  $(call route_openroad,$(CTS_CORES)) flow/scripts/cts.tcl && $(call route_openroad,$(CTS_CORES)) flow/scripts/cts_shift.tcl)
	@cat $(FLOW_DIR)/reports/6_cts_summary.txt $(FLOW_DIR)/reports/6_cts_shift_summary.txt

grt: cts
	$(call stage,grt,$(STAMPS)/cts flow/scripts/grt.tcl flow/scripts/clock_pins.tcl $(SUMMARY_TCL) $(LIBRARY_TCL) $(SDC),$(CTS_CORES) $(SCAN_EARLY),$(FLOW_DIR)/7_grt.odb,\
	  $(call route_openroad,$(CTS_CORES)) flow/scripts/grt.tcl)
	@cat $(FLOW_DIR)/reports/7_grt_repair_summary.txt

route: grt
	$(call stage,route,$(STAMPS)/grt flow/scripts/route.tcl flow/scripts/upper_grid.tcl flow/scripts/router_grid.tcl $(SUMMARY_TCL) $(LIBRARY_TCL) $(SDC),$(DR_CORES) $(JEMALLOC) $(JEMALLOC_CONF) $(DR_GCELL_FACTOR),$(FLOW_DIR)/7_route.odb,\
	  $(DR_ENV) $(call route_openroad,$(DR_CORES)) flow/scripts/route.tcl)
	@cat $(FLOW_DIR)/reports/7_route_summary.txt

# Repair on the routed wires, in two stamped stages: hold in scan shift
# (eco-shift), then the functional mode and the route of every changed
# net (eco). ECO_HOLD_MARGIN is the functional hold margin and
# ECO_SCAN_EARLY how much earlier the scan inputs may come in it (ps).
# eco-vt reads the repaired database (7_eco.odb). When neither stage
# changes a cell, eco routes nothing and passes the routed wires on.
ECO_HOLD_MARGIN ?= 15
ECO_SHIFT_HOLD_MARGIN ?= 10
ECO_SCAN_EARLY  ?= $(SCAN_EARLY)

eco-shift: route
	$(call stage,eco-shift,$(STAMPS)/route flow/scripts/eco_shift.tcl flow/scripts/eco_common.tcl $(LIBRARY_TCL) $(SHIFT_SDC) $(SHIFT_MACROS_SDC),$(ROUTE_CORES) $(ECO_SHIFT_HOLD_MARGIN),$(FLOW_DIR)/7_eco_shift.odb,\
	  ECO_SHIFT_HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN) $(call route_openroad,$(ROUTE_CORES)) flow/scripts/eco_shift.tcl)
	@head -2 $(FLOW_DIR)/reports/7_eco_shift_hold_after.txt

eco: eco-shift
	$(call stage,eco,$(STAMPS)/eco-shift flow/scripts/eco.tcl flow/scripts/eco_common.tcl flow/scripts/held_route.py flow/scripts/router_grid.tcl flow/scripts/spef_drop_nets.py $(SUMMARY_TCL) $(LIBRARY_TCL) $(SDC),$(DR_CORES) $(JEMALLOC) $(JEMALLOC_CONF) $(DR_GCELL_FACTOR) $(ECO_HOLD_MARGIN) $(ECO_SCAN_EARLY),$(FLOW_DIR)/7_eco.odb,\
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SCAN_EARLY=$(ECO_SCAN_EARLY) \
	  $(call route_held,$(DR_CORES),eco) flow/scripts/eco.tcl)
	@cat $(FLOW_DIR)/reports/7_eco_summary.txt

# Threshold swaps on the repaired block (eco_vt.tcl): cells of the
# worst setup paths under VT_SETUP_MARGIN, and drivers of pins over
# their slew limit, become SLVT where their routed shapes are the same,
# so that no wire changes; hold stays at or above VT_HOLD_MARGIN (ps).
VT_SETUP_MARGIN ?= 5
VT_HOLD_MARGIN  ?= 5
# How far inside sign-off's port register budget (5% of the period from
# the mean arrival) the clock swaps bring each port register (ps); the
# typical corner, which the stage does not load, lay between the slow
# and the fast one in sign-off S14.
VT_PORT_MARGIN  ?= 6

# The repair route's nets and the nets at its markers lose their wires
# and are routed again (eco_clean.tcl); eco-vt reads 7_eco_clean.odb.
# Nets with a wire within CLEAN_NEAR_UM of a rerouted net's guides are
# routed as ordinary nets (held_route.py); at 300 um, over the die's
# 269 um, that is every net, so that the router judges every wire.
CLEAN_NEAR_UM ?= 300

eco-clean: eco
	$(call stage,eco-clean,$(STAMPS)/eco flow/scripts/eco_clean.tcl flow/eco_clean_nets.txt flow/scripts/held_route.py flow/scripts/router_grid.tcl $(SUMMARY_TCL) $(LIBRARY_TCL) $(SDC),$(DR_CORES) $(JEMALLOC) $(JEMALLOC_CONF) $(DR_GCELL_FACTOR) $(CLEAN_NEAR_UM),$(FLOW_DIR)/7_eco_clean.odb,\
	  CLEAN_NETS=flow/eco_clean_nets.txt HELD_NEAR_UM=$(CLEAN_NEAR_UM) $(call route_held,$(DR_CORES),eco-clean) flow/scripts/eco_clean.tcl)
	@cat $(FLOW_DIR)/reports/7_eco_clean_summary.txt

eco-vt: eco-clean
	$(call stage,eco-vt,$(STAMPS)/eco-clean flow/scripts/eco_vt.tcl flow/scripts/eco_vt_footprint.tcl flow/scripts/clock_pins.tcl $(SUMMARY_TCL) $(LIBRARY_TCL) $(SDC),$(ROUTE_CORES) $(VT_SETUP_MARGIN) $(VT_HOLD_MARGIN) $(VT_PORT_MARGIN),$(FLOW_DIR)/7_eco_vt.odb,\
	  VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) VT_PORT_MARGIN=$(VT_PORT_MARGIN) $(call route_openroad,$(ROUTE_CORES)) flow/scripts/eco_vt.tcl)
	@cat $(FLOW_DIR)/reports/7_eco_vt_summary.txt

finish: eco-vt
	$(call stage,finish,$(STAMPS)/eco-vt flow/scripts/finish.tcl flow/scripts/layout_image.tcl $(SUMMARY_TCL) $(LIBRARY_TCL) $(SDC),$(ROUTE_CORES),$(FLOW_DIR)/8_final.gds,\
	  $(call route_openroad,$(ROUTE_CORES)) flow/scripts/finish.tcl && \
	  QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) IMAGE_STAGE=8_final openroad -no_init -no_splash -gui -exit flow/scripts/layout_image.tcl)
	@cat $(FLOW_DIR)/reports/8_final_summary.txt

$(FLOW_DIR)/8_final.odb: finish

# Hand-off views for chip integration in $(FLOW_DIR)/views: the abstract
# LEF, the constraints of both modes and a Liberty model at each corner
# (one session each; a model reads its corner's func constraints), and
# the GDS, netlist and SPEF under the block's name. ASAP7 has one set of
# extraction rules, so one SPEF serves every corner.
VIEW_FILES = cortes_teq.lef cortes_teq.gds cortes_teq.v cortes_teq.spef \
             $(foreach corner,SS TT FF,cortes_teq_$(corner).lib cortes_teq_func_$(corner).sdc cortes_teq_shift_$(corner).sdc)

views: finish
	$(call stage,views,$(STAMPS)/finish flow/scripts/views.tcl $(SDC) $(SHIFT_SDC) $(SHIFT_MACROS_SDC),$(ROUTE_CORES),$(FLOW_DIR)/views/cortes_teq.spef,\
	  rm -rf $(FLOW_DIR)/views && \
	  VIEW=lef $(call route_openroad,$(ROUTE_CORES)) flow/scripts/views.tcl && \
	  for corner in SS TT FF; do \
	    for mode in func shift; do \
	      VIEW=sdc MODE=$$mode CORNER=$$corner $(call route_openroad,$(ROUTE_CORES)) flow/scripts/views.tcl || exit 1; \
	    done; \
	    VIEW=lib CORNER=$$corner $(call route_openroad,$(ROUTE_CORES)) flow/scripts/views.tcl || exit 1; \
	  done && \
	  cp $(FLOW_DIR)/8_final.gds $(FLOW_DIR)/views/cortes_teq.gds && \
	  cp $(FLOW_DIR)/8_final.v $(FLOW_DIR)/views/cortes_teq.v && \
	  cp $(FLOW_DIR)/8_final.spef $(FLOW_DIR)/views/cortes_teq.spef)
	@cd $(FLOW_DIR)/views && ls -l $(VIEW_FILES)

# Hand-off views read back against the final database (tests/views)
check-views: views
	$(OPENROAD_PYTHON) scripts/check_views.py $(FLOW_DIR)/views $(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.spef

# The check must fail on views with known faults, damaged in a temporary
# folder, at SS in the functional mode.
check-views-test: views
	@mkdir -p $(FLOW_DIR)/logs
	broken=$$(mktemp -d) && \
	  $(PYTHON_EXE) tests/views/break_views.py $(FLOW_DIR)/views $$broken/views > $(FLOW_DIR)/logs/break-views.log && \
	  { ! $(OPENROAD_PYTHON) scripts/check_views.py $$broken/views $(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.spef \
	      --corners SS --modes func > $(FLOW_DIR)/logs/check-views-test.log; } && \
	  rm -rf $$broken
	@cat $(FLOW_DIR)/logs/break-views.log $(FLOW_DIR)/logs/check-views-test.log
	grep -q "FAIL  lef-edges" $(FLOW_DIR)/logs/check-views-test.log
	grep -q "FAIL  lef-shapes" $(FLOW_DIR)/logs/check-views-test.log
	grep -q "FAIL  arc-SS-setup" $(FLOW_DIR)/logs/check-views-test.log
	grep -q "FAIL  sdc-text-func-SS" $(FLOW_DIR)/logs/check-views-test.log
	grep -q "FAIL  sdc-func-SS" $(FLOW_DIR)/logs/check-views-test.log
	grep -q "^FAIL  check_views" $(FLOW_DIR)/logs/check-views-test.log

# Bands, pins, macros and chains again on the routed layout
check-final: finish
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/8_final.odb

# The swap rules of eco_vt.tcl must refuse a pair whose routed shapes
# differ and keep every cell of the clock network.
eco-vt-guard-test:
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=2 openroad -no_init -no_splash -threads 2 -exit tests/eco_vt/eco_vt_guard.tcl

# ------------------------------------------------------------------------
# IR report
# ------------------------------------------------------------------------

# Static drop of the final database at the workload's power and at 1.25
# times it. The script reads the power table and figures of a sign-off
# run on the same database, which make signoff leaves in IR_SIGNOFF.
IR_SIGNOFF ?= build/signoff/cortes_teq
IR_BAD      = $(FLOW_DIR)/ir_bad

.PHONY: ir-report ir-report-test

ir-report: finish bumps
	@mkdir -p $(FLOW_DIR)/logs
	@IR_SIGNOFF=$(IR_SIGNOFF) $(OPENROAD) flow/scripts/ir_report.tcl > $(FLOW_DIR)/logs/ir-report.log 2>&1 || \
	  { tail -5 $(FLOW_DIR)/logs/ir-report.log; exit 1; }
	$(PYTHON) flow/scripts/ir_picture.py $(FLOW_DIR)/ir_report
	cp $(FLOW_DIR)/ir_report/drop_map.png runs/ir_drop.png
	@cat $(FLOW_DIR)/ir_report/ir_report.txt

# The report must stop on feed points off their net's straps and on a
# power table that does not fit the database (tests/ir/README.rst).
ir-report-test: finish bumps
	rm -rf $(IR_BAD) && mkdir -p $(IR_BAD)/sources $(IR_BAD)/signoff/power $(FLOW_DIR)/logs
	sed 's/, 0\.0$$/, 0.7/' $(FLOW_DIR)/power_sources_VSS.vsrc > $(IR_BAD)/sources/power_sources_VDD.vsrc
	cp $(FLOW_DIR)/power_sources_VSS.vsrc $(IR_BAD)/sources/
	! IR_SIGNOFF=$(IR_SIGNOFF) IR_SOURCES=$(IR_BAD)/sources IR_OUT=$(IR_BAD)/out \
	  $(OPENROAD) flow/scripts/ir_report.tcl > $(FLOW_DIR)/logs/ir-report-test-sources.log 2>&1
	grep "IR report: FAIL feed point .* of VDD is not on an M9 strap of VDD" $(FLOW_DIR)/logs/ir-report-test-sources.log
	cp $(IR_SIGNOFF)/report.json $(IR_BAD)/signoff/
	sed '$$d' $(IR_SIGNOFF)/power/instances.tsv > $(IR_BAD)/signoff/power/instances.tsv
	! IR_SIGNOFF=$(IR_BAD)/signoff IR_OUT=$(IR_BAD)/out \
	  $(OPENROAD) flow/scripts/ir_report.tcl > $(FLOW_DIR)/logs/ir-report-test-power.log 2>&1
	grep "IR report: FAIL the power table has" $(FLOW_DIR)/logs/ir-report-test-power.log

# Worst setup (SS) and hold (FF) slack at each interface's ports, in both
# modes, on the final database and its extraction
.PHONY: port-timing
port-timing: finish
	PORT_MODE=func PORT_SDC="$(SDC)" $(call route_openroad,4) flow/scripts/port_timing.tcl
	PORT_MODE=shift PORT_SDC="$(SHIFT_SDC) $(SHIFT_MACROS_SDC)" $(call route_openroad,4) flow/scripts/port_timing.tcl

# ------------------------------------------------------------------------
# Peak memory
# ------------------------------------------------------------------------

# Every stage to GDS stays within three quarters of the machine's 48 GiB.
PEAK_LIMIT_KB ?= 37748736
PEAK_STAGES    = synth floorplan pdn bumps scan place cts grt route eco-shift eco eco-clean eco-vt finish

.PHONY: check-peaks check-peaks-test

check-peaks: finish
	python3 flow/scripts/check_peaks.py $(FLOW_DIR)/logs $(PEAK_LIMIT_KB) $(PEAK_STAGES)

# The check must fail on a limit that every stage exceeds, and on a
# stage that left no record.
check-peaks-test: finish
	! python3 flow/scripts/check_peaks.py $(FLOW_DIR)/logs 1000 $(PEAK_STAGES)
	! python3 flow/scripts/check_peaks.py $(FLOW_DIR)/logs $(PEAK_LIMIT_KB) $(PEAK_STAGES) no-such-stage
