# ------------------------------------------------------------------------
# rm11.mk
# Release 1.1 rate-matching ECO on release 1.0's database
# ------------------------------------------------------------------------

# Release 1.0's database stays in FLOW_DIR. The patched copy of rtl/ and
# tb/ is built in RM11_SRC, and the ECO's netlist, database and reports
# in RM11_DIR.
RM11_PATCH   ?= eco/rate_matching.patch
RM11_SRC     ?= build/rm11/src
RM11_DIR     ?= build/flow-rm11
RM11_NETLIST  = $(RM11_DIR)/results/asap7/cortes_teq/base/1_2_yosys.v
RM11_STAMPS   = $(RM11_DIR)/stamps

# Thread count of every ECO session but the detailed route, which takes
# DR_CORES and DR_ENV of route.mk as the route stages do.
RM11_CORES   ?= 3

# RM11_STOP = grt ends the ECO after its incremental global route.
RM11_STOP    ?=

# What is built ahead of the ECO. Both may be emptied to run the ECO on
# a copy of release 1.0's build and a given source folder.
RM11_SRC_DEPS  ?= rm11-src
RM11_BASE_DEPS ?= finish

# Hold margins of the ECO's repair (ps), as in the eco and eco-shift stages
RM11_HOLD_MARGIN       ?= $(ECO_HOLD_MARGIN)
RM11_SHIFT_HOLD_MARGIN ?= $(ECO_SHIFT_HOLD_MARGIN)

# ------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------

rm11_stage = $(call stage_in,$(1),$(2),$(3),$(4),$(5),$(RM11_DIR))

rm11_openroad = RM11_DIR=$(RM11_DIR) RM11_NETLIST=$(RM11_NETLIST) RM11_STOP=$(RM11_STOP) \
  RM11_HOLD_MARGIN=$(RM11_HOLD_MARGIN) RM11_SHIFT_HOLD_MARGIN=$(RM11_SHIFT_HOLD_MARGIN) \
  NETLIST=$(NETLIST) ECO_SCAN_EARLY=$(ECO_SCAN_EARLY) $(call route_openroad,$(1))

.PHONY: rm11-src rm11-synth rm11-cones rm11-place rm11-hold rm11-shift rm11-grt rm11-route rm11-vt rm11-finish rm11-eco

# ------------------------------------------------------------------------
# Source and synthesis
# ------------------------------------------------------------------------

# The committed rtl/ and tb/ with the patch applied, in a new folder that
# replaces the old one only once the patch has applied.
rm11-src:
	@test -f $(RM11_PATCH) || { echo "rm11-src: no $(RM11_PATCH); $(RM11_SRC) is left as it is"; exit 1; }
	$(call rm11_stage,rm11-src,$(RM11_PATCH) $$(find rtl tb -type f | sort),,$(RM11_SRC)/rtl/cortes_teq.sv,\
	  rm -rf $(RM11_SRC).new && mkdir -p $(RM11_SRC).new && cp -a rtl tb $(RM11_SRC).new/ && \
	  patch -d $(RM11_SRC).new -p1 --forward --no-backup-if-mismatch < $(RM11_PATCH) && \
	  rm -rf $(RM11_SRC) && mv $(RM11_SRC).new $(RM11_SRC))

# The same script and settings as the synth stage, on the patched RTL
RM11_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(RM11_DIR)) \
  RTL_DIR=$(abspath $(RM11_SRC)/rtl) SDC=$(abspath $(SDC)) LANES=$(LANES) \
  NUM_CORES=$(RM11_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)"

rm11-synth: $(RM11_SRC_DEPS)
	$(call rm11_stage,rm11-synth,flow/config.mk $(sort $(wildcard $(RM11_SRC)/rtl/*.sv)) $(SDC),$(LANES) $(SYNTH_DONT_USE),$(RM11_NETLIST),\
	  $(RM11_ORFS) clean_synth && $(RM11_ORFS) synth)

# ------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------

# Connectivity of release 1.0's netlist and database and of the new
# netlist, and the patch of the changed cones (rm11_cones.py).
# Cones that differ in structure only keep release 1.0's gates once ABC
# proves them equal; --structure brings in every such cone instead.
RM11_CONES_ARGS ?=

rm11_dump = PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -threads 1 -exit flow/scripts/rm11_dump.tcl

rm11-cones: rm11-synth $(RM11_BASE_DEPS)
	$(call rm11_stage,rm11-cones,$(RM11_STAMPS)/rm11-synth $(STAMPS)/synth $(STAMPS)/finish flow/scripts/rm11_dump.tcl flow/scripts/rm11_cones.py,$(RM11_CONES_ARGS),$(RM11_DIR)/rm11_patch.tcl,\
	  mkdir -p $(RM11_DIR)/reports && \
	  DUMP_SOURCE=$(NETLIST) DUMP_OUT=$(RM11_DIR)/rm11_old.txt $(rm11_dump) && \
	  DUMP_SOURCE=$(RM11_NETLIST) DUMP_OUT=$(RM11_DIR)/rm11_new.txt $(rm11_dump) && \
	  DUMP_SOURCE=$(FLOW_DIR)/8_final.odb DUMP_OUT=$(RM11_DIR)/rm11_db.txt $(rm11_dump) && \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/scripts/rm11_cones.py $(RM11_CONES_ARGS) \
	    $(RM11_DIR)/rm11_old.txt $(RM11_DIR)/rm11_new.txt $(RM11_DIR)/rm11_db.txt \
	    $(RM11_DIR)/rm11_patch.tcl $(RM11_DIR)/rm11_equal.txt $(RM11_DIR)/reports/rm11_cones.txt)
	@head -10 $(RM11_DIR)/reports/rm11_cones.txt

# ------------------------------------------------------------------------
# Patch, placement and repair
# ------------------------------------------------------------------------

RM11_SCRIPTS = flow/scripts/rm11_common.tcl flow/scripts/eco_common.tcl flow/scripts/spef_drop_nets.py $(SUMMARY_TCL) $(LIBRARY_TCL) $(SDC)

rm11-place: rm11-cones
	$(call rm11_stage,rm11-place,$(RM11_STAMPS)/rm11-cones flow/scripts/rm11_place.tcl flow/scripts/rm11_scan.tcl flow/scripts/rm11_dump.tcl flow/scripts/rm11_cones.py $(RM11_SCRIPTS),$(RM11_CORES),$(RM11_DIR)/rm11_place.odb,\
	  $(call rm11_openroad,$(RM11_CORES)) flow/scripts/rm11_place.tcl)
	@cat $(RM11_DIR)/reports/rm11_place_summary.txt

# Hold in the functional mode, then in scan shift, each in a session of
# its own on release 1.0's extraction (rm11_hold.tcl).
rm11-hold: rm11-place
	$(call rm11_stage,rm11-hold,$(RM11_STAMPS)/rm11-place flow/scripts/rm11_hold.tcl $(RM11_SCRIPTS),$(RM11_CORES) $(RM11_HOLD_MARGIN) $(ECO_SCAN_EARLY),$(RM11_DIR)/rm11_hold.odb,\
	  RM11_HOLD_MODE=func $(call rm11_openroad,$(RM11_CORES)) flow/scripts/rm11_hold.tcl)
	@head -2 $(RM11_DIR)/reports/rm11_hold_func_after.txt

rm11-shift: rm11-hold
	$(call rm11_stage,rm11-shift,$(RM11_STAMPS)/rm11-hold flow/scripts/rm11_hold.tcl $(RM11_SCRIPTS) $(SHIFT_SDC) $(SHIFT_MACROS_SDC),$(RM11_CORES) $(RM11_SHIFT_HOLD_MARGIN),$(RM11_DIR)/rm11_shift.odb,\
	  RM11_HOLD_MODE=shift $(call rm11_openroad,$(RM11_CORES)) flow/scripts/rm11_hold.tcl)
	@head -2 $(RM11_DIR)/reports/rm11_hold_shift_after.txt

# ------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------

rm11-grt: rm11-shift
	$(call rm11_stage,rm11-grt,$(RM11_STAMPS)/rm11-shift flow/scripts/rm11_grt.tcl $(RM11_SCRIPTS),$(RM11_CORES),$(RM11_DIR)/rm11_grt.odb,\
	  $(call rm11_openroad,$(RM11_CORES)) flow/scripts/rm11_grt.tcl)
	@cat $(RM11_DIR)/reports/rm11_grt_summary.txt

# The detailed route runs under held_route.py with the thread count and
# environment of the route stages (DR_CORES, DR_ENV); a repair pass on
# the extracted wires follows only where timing, slew or capacitance
# misses (rm11_route.tcl).
rm11_route_pass = RM11_ROUTE_PASS=$(1) RM11_DIR=$(RM11_DIR) RM11_HOLD_MARGIN=$(RM11_HOLD_MARGIN) \
  ECO_SCAN_EARLY=$(ECO_SCAN_EARLY) $(call route_env,$(DR_CORES)) STAGE_LOG=$(RM11_DIR)/logs/rm11-route.log $(DR_ENV) \
  openroad -python -no_splash -threads $(DR_CORES) flow/scripts/held_route.py flow/scripts/rm11_route.tcl

rm11-route: rm11-grt
	$(call rm11_stage,rm11-route,$(RM11_STAMPS)/rm11-grt flow/scripts/rm11_route.tcl flow/scripts/held_route.py flow/scripts/router_grid.tcl $(RM11_SCRIPTS),$(DR_CORES) $(DR_ENV) $(RM11_HOLD_MARGIN) $(ECO_SCAN_EARLY),$(RM11_DIR)/7_eco_clean.odb,\
	  $(call rm11_route_pass,route) && \
	  { grep -qx 1 $(RM11_DIR)/rm11_route_met.txt || $(call rm11_route_pass,repair); } && \
	  cp $(RM11_DIR)/rm11_route.odb $(RM11_DIR)/7_eco_clean.odb && \
	  cp $(RM11_DIR)/rm11_route.spef $(RM11_DIR)/7_eco_clean.spef)
	@cat $(RM11_DIR)/reports/rm11_route_*_summary.txt

# ------------------------------------------------------------------------
# Threshold swaps, finish and summary
# ------------------------------------------------------------------------

# eco_vt.tcl and finish.tcl run as they are on the ECO's folder, which
# holds 7_eco_clean.odb and .spef as the main flow's does.
rm11_eco_openroad = SHIFT_SDC_FILE=$(SHIFT_SDC) SHIFT_MACROS_SDC_FILE=$(SHIFT_MACROS_SDC) FLOW_HOME=$(FLOW_HOME) \
  PYTHON_EXE=$(PYTHON_EXE) FLOW_DIR=$(RM11_DIR) SDC_FILE=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(1) \
  openroad -no_init -no_splash -threads $(1) -exit

rm11-vt: rm11-route
	$(call rm11_stage,rm11-vt,$(RM11_STAMPS)/rm11-route flow/scripts/eco_vt.tcl flow/scripts/eco_vt_footprint.tcl flow/scripts/clock_pins.tcl $(SUMMARY_TCL) $(LIBRARY_TCL) $(SDC),$(RM11_CORES) $(VT_SETUP_MARGIN) $(VT_HOLD_MARGIN) $(VT_PORT_MARGIN),$(RM11_DIR)/7_eco_vt.odb,\
	  VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) VT_PORT_MARGIN=$(VT_PORT_MARGIN) $(call rm11_eco_openroad,$(RM11_CORES)) flow/scripts/eco_vt.tcl)
	@cat $(RM11_DIR)/reports/7_eco_vt_summary.txt

rm11-finish: rm11-vt
	$(call rm11_stage,rm11-finish,$(RM11_STAMPS)/rm11-vt flow/scripts/finish.tcl flow/scripts/layout_image.tcl $(SUMMARY_TCL) $(LIBRARY_TCL) $(SDC),$(RM11_CORES),$(RM11_DIR)/8_final.gds,\
	  $(call rm11_eco_openroad,$(RM11_CORES)) flow/scripts/finish.tcl && \
	  QT_QPA_PLATFORM=offscreen FLOW_DIR=$(RM11_DIR) IMAGE_STAGE=8_final openroad -no_init -no_splash -gui -exit flow/scripts/layout_image.tcl)
	@cat $(RM11_DIR)/reports/8_final_summary.txt

# Counts, chains and timing against release 1.0, and the cells for the
# sign-off's [frozen] except list (rm11_summary.tcl). With RM11_STOP =
# grt the ECO ends after its global route and is not judged.
RM11_LAST = $(if $(filter grt,$(RM11_STOP)),rm11-grt,rm11-finish)

rm11-eco: $(RM11_LAST)
	$(call rm11_stage,rm11-summary,$(RM11_STAMPS)/$(RM11_LAST) flow/scripts/rm11_summary.tcl flow/scripts/rm11_scan.tcl $(RM11_SCRIPTS),$(RM11_STOP),$(RM11_DIR)/reports/rm11_eco_summary.txt,\
	  $(call rm11_openroad,$(RM11_CORES)) flow/scripts/rm11_summary.tcl)
	@cat $(RM11_DIR)/reports/rm11_eco_summary.txt

# ------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------

RM11_CONFIG       ?= signoff/cortes_teq_rm11.toml
RM11_SIGNOFF_ARGS ?=
RM11_PEAK_STAGES   = rm11-src rm11-synth rm11-cones rm11-place rm11-hold rm11-shift rm11-grt rm11-route rm11-vt rm11-finish rm11-summary

.PHONY: signoff-rm11

# The ECO's whole sign-off, then the project's own checks on its final
# database: floorplan and chains, scan shift, netlist reset and BIST, the
# IR report on its sign-off's power, and the stages' peak memory.
signoff-rm11: rm11-eco
	@failed=""; \
	$(SIGNOFF) run $(RM11_CONFIG) -j $(JOBS) $(RM11_SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(RM11_DIR)/8_final.odb || failed="$$failed check-final"; \
	$(MAKE) --no-print-directory scan-shift four-state-netlist bist-netlist DFT_ODB=$(RM11_DIR)/8_final.odb DFT_DEPS= || failed="$$failed dft"; \
	IR_DATABASE=$(RM11_DIR)/8_final.odb IR_SIGNOFF=build/signoff/cortes_teq_rm11 IR_OUT=$(RM11_DIR)/ir_report \
	  $(OPENROAD) flow/scripts/ir_report.tcl > $(RM11_DIR)/logs/ir-report.log 2>&1 && cat $(RM11_DIR)/ir_report/ir_report.txt || \
	  { tail -5 $(RM11_DIR)/logs/ir-report.log; failed="$$failed ir-report"; }; \
	python3 flow/scripts/check_peaks.py $(RM11_DIR)/logs $(PEAK_LIMIT_KB) $(RM11_PEAK_STAGES) || failed="$$failed check-peaks"; \
	if [ -n "$$failed" ]; then echo "signoff-rm11: failed:$$failed"; exit 1; fi
