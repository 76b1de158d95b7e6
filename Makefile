# Ossining-SPM implementation flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

CHIP = build/chip
ORFS_WORK = $(CURDIR)/build/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/ossining/base
ORFS_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/ossining/base

space := $(subst ,, )
comma := ,

RTL = $(wildcard $(shell jq -r '.files[]' design.json))

# The functional SDC once it exists, else a clocks-only stand-in
SDC = $(if $(wildcard sdc/func.sdc),sdc/func.sdc,$(CHIP)/clocks.sdc)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  SDC_FILE=$(CURDIR)/$(SDC) NUM_CORES=$(NUM_CORES)

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# Stage settings for the OpenROAD scripts
export CHIP_DIR = $(CURDIR)/$(CHIP)
export FLOW_DIR = $(CURDIR)/flow
export SDC_PATH = $(CURDIR)/$(SDC)
export NUM_CORES
export STRICT ?= 1

.PHONY: all synth floorplan place cts groute route eco eco-scan gds signoff handoff check-place ci picture lint bench clean FORCE
all: place check-place

# A stage reruns when the content of its inputs changes, not their dates.
# Each hash file is rewritten only when its digest differs.
define content_hash
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new && echo "$(2)" >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# Synthesis
CLOCK_PERIOD_LINE = $(shell grep -m1 -e '-period' $(SDC) 2>/dev/null)

$(CHIP)/clocks.sdc: design.json
	@mkdir -p $(dir $@)
	jq -r '.clocks[] | "create_clock -name \(.port) -period \(.period_ns) [get_ports \(.port)]"' $< > $@
	jq -r '.clocks[] | "set_clock_uncertainty -setup \(.period_ns * 3 | round / 100) [get_clocks \(.port)]"' $< >> $@
	jq -r '.clocks[] | "set_clock_uncertainty -hold 0.05 [get_clocks \(.port)]"' $< >> $@
	echo "set_clock_groups -asynchronous $$(jq -r '[.clocks[] | "-group \(.port)"] | join(" ")' $<)" >> $@

$(CHIP)/synth.hash: FORCE
	$(call content_hash,$(RTL) flow/config.mk,$(CLOCK_PERIOD_LINE))

# Synthesis takes only the clock period from the SDC, and that line is in
# the hash; a checkout's new file dates rebuild nothing
$(CHIP)/synth.v: $(CHIP)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cmp -s $(ORFS_RESULTS)/1_2_yosys.v $@ || cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@mkdir -p $(CHIP)/reports
	cp $(ORFS_REPORTS)/synth_stat.txt $(CHIP)/reports/synth_stat.txt
	touch $@

synth: $(CHIP)/synth.v

# Floorplan, pad ring, macros, scan flops and power grid
$(CHIP)/floorplan.hash: FORCE
	$(call content_hash,flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/units.tcl flow/libraries.tcl,)

$(CHIP)/floorplan.odb: $(CHIP)/synth.v $(CHIP)/floorplan.hash
	@mkdir -p $(CHIP)/reports $(CHIP)/logs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(CHIP)/logs/floorplan.log

floorplan: $(CHIP)/floorplan.odb

# Placement, chain stitching and timing at the slow corner
$(CHIP)/place.hash: FORCE
	$(call content_hash,flow/place.tcl flow/bank_ports.tcl flow/scan.tcl flow/units.tcl flow/timing.tcl flow/checks.tcl flow/libraries.tcl $(SDC) $(wildcard sdc/*.tcl),)

$(CHIP)/placed.odb: $(CHIP)/floorplan.odb $(CHIP)/place.hash
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(CHIP)/logs/place.log

place: $(CHIP)/placed.odb

# Clock trees, SRAM clock advance and hold repair
export SRAM_CLOCK_ADVANCE_NS = 0.5
export OUTPUT_CLOCK_ADVANCE_NS = 1.5

$(CHIP)/cts.hash: FORCE
	$(call content_hash,flow/cts.tcl flow/shift_hold.tcl sdc/shift.sdc flow/timing.tcl flow/libraries.tcl $(SDC) $(wildcard sdc/*.tcl),$(SRAM_CLOCK_ADVANCE_NS) $(OUTPUT_CLOCK_ADVANCE_NS))

$(CHIP)/cts.odb: $(CHIP)/placed.odb $(CHIP)/cts.hash
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(CHIP)/logs/cts.log
	$(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(CHIP)/logs/shift_hold.log

cts: $(CHIP)/cts.odb

# Global routing, repair on its parasitics, antennas and fill
# Shift hold and capture setup are repaired in sessions of their own ahead
# of the functional repair (flow/shift_hold.tcl, flow/capture_setup.tcl).
# The stage fails unless the route has no overflow and every mode meets the
# setup limit at slow on global-route parasitics. The south output
# paths, whose 10 pF pads leave the repair little to work on, read up to
# 0.16 ns worse on the stage's last route than on its repair rounds' routes,
# and the ECO passes close them on extracted parasitics, so the limit is
# -0.2 ns.
GROUTE_WNS_LIMIT_NS = -0.2
GROUTE_SETUP_MARGIN_NS = 0.3
GROUTE_MODES = func shift capture bist

$(CHIP)/groute.hash: FORCE
	$(call content_hash,flow/groute.tcl flow/capture_setup.tcl flow/groute_parasitics.tcl flow/slew_drivers.tcl flow/shift_hold.tcl flow/routing_layers.tcl flow/mode_timing.tcl flow/groute_gate.tcl flow/timing.tcl flow/units.tcl flow/libraries.tcl $(wildcard sdc/*),$(GROUTE_SETUP_MARGIN_NS))

$(CHIP)/grouted.odb: $(CHIP)/cts.odb $(CHIP)/groute.hash
	STAGE=groute $(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(CHIP)/logs/groute_shift_hold.log
	GROUTE_SETUP_MARGIN_NS=$(GROUTE_SETUP_MARGIN_NS) $(OPENROAD) flow/capture_setup.tcl 2>&1 | tee $(CHIP)/logs/groute_capture_setup.log
	GROUTE_SETUP_MARGIN_NS=$(GROUTE_SETUP_MARGIN_NS) $(OPENROAD) flow/groute.tcl 2>&1 | tee $(CHIP)/logs/groute.log

# The gate is a target of its own, so that a failing gate keeps the database
# for inspection while routing still waits for a pass, and a new limit
# judges the same database again.
$(CHIP)/groute_gate.hash: FORCE
	$(call content_hash,flow/mode_timing.tcl flow/groute_gate.tcl,$(GROUTE_WNS_LIMIT_NS) $(GROUTE_MODES))

$(CHIP)/groute_gate.txt: $(CHIP)/grouted.odb $(CHIP)/groute_gate.hash
	for mode in $(GROUTE_MODES); do \
	  MODE=$$mode $(OPENROAD) flow/mode_timing.tcl 2>&1 | tee $(CHIP)/logs/groute_$$mode.log || exit 1; \
	done
	MODES="$(GROUTE_MODES)" GROUTE_WNS_LIMIT_NS=$(GROUTE_WNS_LIMIT_NS) $(OPENROAD) flow/groute_gate.tcl 2>&1 | tee $(CHIP)/logs/groute_gate.log
	cp $(CHIP)/reports/groute_gate.txt $@

groute: $(CHIP)/groute_gate.txt

# Detailed routing
ROUTE_CORES ?= 10

$(CHIP)/droute.hash: FORCE
	$(call content_hash,flow/droute.tcl,)

$(CHIP)/routed.odb: $(CHIP)/groute_gate.txt $(CHIP)/droute.hash
	openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit flow/droute.tcl 2>&1 | tee $(CHIP)/logs/droute.log

route: $(CHIP)/routed.odb

# Timing ECO on the routed chip, after the scan ECO
# Extraction rewrites the wires that it reads, so it runs in sessions of its
# own before and after the repair. A fixed thread count keeps the reroute
# repeatable.
ECO_CORES ?= 10
ECO_OPENROAD = openroad -no_init -no_splash -threads $(ECO_CORES) -exit

# The passes in order: the functional pass repairs slew, capacitance and
# setup with a margin for the reroute of the nets that it changes, then
# hold; the shift pass repairs shift hold; the power pass sizes down cells
# on paths with more than the setup margin to spare, with the reset network
# held; the capture pass repairs setup in capture, where the pad reset
# drives the reset tree within one core period; and a last functional pass
# repairs the slew, setup and hold that the passes before it cost. Setup is
# repaired without removing buffers, because the session's incremental
# global route holds no routes and a removed buffer whose pins lie in two
# gcells stops its net merge (GRT-0703).
ECO_SETUP_MARGIN_NS = 0.2
ECO_PASSES = func:eco_scan:eco_func shift:eco_func:eco_shift power:eco_shift:eco_power capture:eco_power:eco_capture func:eco_capture:eco

$(CHIP)/eco.hash: FORCE
	$(call content_hash,flow/eco.tcl flow/eco_session.tcl flow/slew_drivers.tcl flow/split_nets.tcl flow/extract.tcl flow/timing.tcl flow/units.tcl $(SDC) sdc/shift.sdc sdc/capture.sdc $(wildcard sdc/*.tcl),$(ECO_SETUP_MARGIN_NS) $(ECO_PASSES))

# Each pass reads the extraction of its input and is followed by the
# extraction of its output
define eco_passes
	for pass in $(1); do \
	  IFS=: read mode in out <<< "$$pass"; \
	  ECO_MODE=$$mode ECO_IN=$$in ECO_OUT=$$out ECO_SETUP_MARGIN_NS=$(ECO_SETUP_MARGIN_NS) \
	    $(ECO_OPENROAD) flow/eco.tcl 2>&1 | tee $(CHIP)/logs/$$out.log || exit 1; \
	  EXTRACT_STAGE=$$out $(ECO_OPENROAD) flow/extract.tcl 2>&1 | tee $(CHIP)/logs/$${out}_extract.log || exit 1; \
	done
endef

# Each pass is a target of its own, so that a build that stops goes on from
# the last finished pass
$(CHIP)/eco_scan_slow.spef: $(CHIP)/eco_scan.odb
	EXTRACT_STAGE=eco_scan $(ECO_OPENROAD) flow/extract.tcl 2>&1 | tee $(CHIP)/logs/eco_scan_extract.log

define eco_pass_rule
$(CHIP)/$(3).odb: $(CHIP)/$(2).odb $(if $(filter eco_scan,$(2)),$(CHIP)/eco_scan_slow.spef) $(CHIP)/eco.hash
	$$(call eco_passes,$(1):$(2):$(3))
endef

$(foreach pass,$(ECO_PASSES),$(eval $(call eco_pass_rule,$(word 1,$(subst :, ,$(pass))),$(word 2,$(subst :, ,$(pass))),$(word 3,$(subst :, ,$(pass))))))
.SECONDARY: $(CHIP)/eco_scan_slow.spef $(foreach pass,$(ECO_PASSES),$(CHIP)/$(word 3,$(subst :, ,$(pass))).odb)

# Late passes, a stage of their own so that a pass added here reruns alone:
# a weak-driver pass buffers the drivers with over 0.4 ns of slew on paths
# that still miss setup after the passes before it.
ECO_LATE_PASSES = paths:eco:eco_late

$(CHIP)/eco_late.hash: FORCE
	$(call content_hash,flow/eco.tcl flow/eco_session.tcl flow/slew_drivers.tcl flow/split_nets.tcl flow/extract.tcl flow/timing.tcl flow/units.tcl $(SDC) sdc/shift.sdc $(wildcard sdc/*.tcl),$(ECO_SETUP_MARGIN_NS) $(ECO_LATE_PASSES))

$(CHIP)/eco_late.odb: $(CHIP)/eco.odb $(CHIP)/eco_late.hash
	$(call eco_passes,$(ECO_LATE_PASSES))

# SRAM clock pass, a stage of its own (flow/eco_clock.tcl): branches of
# SRAM clock pins that come less than SRAM_ADVANCE_MIN_NS ahead of the
# register median at slow are sized up, and slew and capacitance are
# repaired as in the functional pass (record "Release 1.2 post-route
# ECO").
export SRAM_ADVANCE_MIN_NS = 0.35

$(CHIP)/eco_clock.hash: FORCE
	$(call content_hash,flow/eco_clock.tcl flow/eco_session.tcl flow/slew_drivers.tcl flow/split_nets.tcl flow/extract.tcl flow/timing.tcl flow/units.tcl $(SDC),$(ECO_SETUP_MARGIN_NS) $(SRAM_ADVANCE_MIN_NS))

$(CHIP)/eco_clock.odb: $(CHIP)/eco_late.odb $(CHIP)/eco_clock.hash
	ECO_IN=eco_late ECO_OUT=eco_clock ECO_SETUP_MARGIN_NS=$(ECO_SETUP_MARGIN_NS) \
	  $(ECO_OPENROAD) flow/eco_clock.tcl 2>&1 | tee $(CHIP)/logs/eco_clock.log
	EXTRACT_STAGE=eco_clock $(ECO_OPENROAD) flow/extract.tcl 2>&1 | tee $(CHIP)/logs/eco_clock_extract.log

# Weak drivers on failing paths once more, after the SRAM clock stage,
# whose reroute can leave a path short through weak buffers at high slew.
ECO_FINAL_PASSES = paths:eco_clock:eco_final

$(CHIP)/eco_final.hash: FORCE
	$(call content_hash,flow/eco.tcl flow/eco_session.tcl flow/slew_drivers.tcl flow/split_nets.tcl flow/extract.tcl flow/timing.tcl flow/units.tcl $(SDC) sdc/shift.sdc $(wildcard sdc/*.tcl),$(ECO_SETUP_MARGIN_NS) $(ECO_FINAL_PASSES))

$(CHIP)/eco_final.odb: $(CHIP)/eco_clock.odb $(CHIP)/eco_final.hash
	$(call eco_passes,$(ECO_FINAL_PASSES))

# Electrical pass of the test nets in shift (flow/eco_test.tcl), the one
# mode in which the scan enable is not a constant
$(CHIP)/eco_test.hash: FORCE
	$(call content_hash,flow/eco_test.tcl flow/eco_session.tcl flow/slew_drivers.tcl flow/split_nets.tcl flow/extract.tcl flow/timing.tcl flow/units.tcl sdc/shift.sdc $(wildcard sdc/*.tcl),$(ECO_SETUP_MARGIN_NS))

$(CHIP)/eco_test.odb: $(CHIP)/eco_final.odb $(CHIP)/eco_test.hash
	ECO_IN=eco_final ECO_OUT=eco_test ECO_SETUP_MARGIN_NS=$(ECO_SETUP_MARGIN_NS) \
	  $(ECO_OPENROAD) flow/eco_test.tcl 2>&1 | tee $(CHIP)/logs/eco_test.log
	EXTRACT_STAGE=eco_test $(ECO_OPENROAD) flow/extract.tcl 2>&1 | tee $(CHIP)/logs/eco_test_extract.log

# Clock leaf pass (flow/eco_leaf.tcl), the last ECO stage: clock pins over
# LEAF_SLEW_TARGET_PS at slow get a leaf buffer of their own beside them,
# under the clock check's limit of 150 ps
export LEAF_SLEW_TARGET_PS = 130

$(CHIP)/eco_leaf.hash: FORCE
	$(call content_hash,flow/eco_leaf.tcl flow/eco_session.tcl flow/slew_drivers.tcl flow/split_nets.tcl flow/extract.tcl flow/timing.tcl flow/units.tcl $(SDC),$(ECO_SETUP_MARGIN_NS) $(LEAF_SLEW_TARGET_PS))

$(CHIP)/eco_leaf.odb: $(CHIP)/eco_test.odb $(CHIP)/eco_leaf.hash
	ECO_IN=eco_test ECO_OUT=eco_leaf ECO_SETUP_MARGIN_NS=$(ECO_SETUP_MARGIN_NS) \
	  $(ECO_OPENROAD) flow/eco_leaf.tcl 2>&1 | tee $(CHIP)/logs/eco_leaf.log
	EXTRACT_STAGE=eco_leaf $(ECO_OPENROAD) flow/extract.tcl 2>&1 | tee $(CHIP)/logs/eco_leaf_extract.log

eco: $(CHIP)/eco_leaf.odb

# Scan ECO: no lockup latch after a synchronizer's first stage
$(CHIP)/eco_scan.hash: FORCE
	$(call content_hash,flow/eco_scan.tcl,)

$(CHIP)/eco_scan.odb $(CHIP)/final_scan_chains.txt &: $(CHIP)/routed.odb $(CHIP)/eco_scan.hash
	openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit flow/eco_scan.tcl 2>&1 | tee $(CHIP)/logs/eco_scan.log

eco-scan: $(CHIP)/eco_scan.odb

# Bond pad with exit metal, generated (layout and abstract)
BONDPAD = $(CHIP)/bondpad_70x70_exit

$(CHIP)/bondpad.hash: FORCE
	$(call content_hash,flow/bondpad.py,)

$(BONDPAD).gds $(BONDPAD).lef &: $(CHIP)/bondpad.hash
	python3 flow/bondpad.py $(BONDPAD).gds $(BONDPAD).lef

# Final database, DEF and netlist, with the bond pads replaced
$(CHIP)/finish.hash: FORCE
	$(call content_hash,flow/finish.tcl flow/bondpads.tcl,)

$(CHIP)/final.odb $(CHIP)/final.def $(CHIP)/final.v &: $(CHIP)/eco_leaf.odb $(CHIP)/finish.hash $(BONDPAD).lef
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(CHIP)/logs/finish.log

# GDS with the kit's layouts, seal ring and density fill
SG13_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(SG13_KLAYOUT) klayout -n sg13g2 -zz
die_side = $(shell awk '/^UNITS DISTANCE MICRONS/ {dbu = $$4} /^DIEAREA/ {print ($$7 - $$3) / dbu}' $(1))

$(CHIP)/gds.hash: FORCE
	$(call content_hash,flow/gds.py flow/fill.py,)

$(CHIP)/%_merged.gds: $(CHIP)/%.def $(CHIP)/gds.hash $(BONDPAD).gds
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ -rd top=ossining_chip \
	  -rd lef_files=$(subst $(space),$(comma),$(strip $(KIT_LEFS) $(abspath $(BONDPAD).lef))) \
	  -rd gds_files=$(subst $(space),$(comma),$(strip $(KIT_GDS) $(abspath $(BONDPAD).gds))) \
	  -rd lyt=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  2>&1 | tee $(CHIP)/logs/$*_gds.log

$(CHIP)/%_sealed.gds: $(CHIP)/%_merged.gds
	$(KIT_KLAYOUT) -r $(SG13_KLAYOUT)/tech/scripts/sealring.py -rd width=$(call die_side,$(CHIP)/$*.def) \
	  -rd height=$(call die_side,$(CHIP)/$*.def) -rd input=$< -rd output=$@

# TopMetal fill is the kit's. Activ, GatPoly and Metal1 to Metal5 fill are
# our own, because the kit's Activ step does not finish on this die and its
# metal grid leaves the routed core centre under 25%.
$(CHIP)/final.gds: $(CHIP)/final_sealed.gds $(CHIP)/gds.hash
	$(KIT_KLAYOUT) -r $(SG13_KLAYOUT)/tech/scripts/filler.py -rd output_file=$(CHIP)/final_topfill.gds \
	  -rd no_activ -rd no_metal $< 2>&1 | tee $(CHIP)/logs/fill.log
	python3 flow/fill.py --jobs $(NUM_CORES) $(CHIP)/final_topfill.gds $@ 2>&1 | tee -a $(CHIP)/logs/fill.log
	rm $(CHIP)/final_topfill.gds

gds: $(CHIP)/final.gds

# The kit's extra DRC rules on the final GDS
# Sign-off leaves them out at this size, as a release does, and they take
# well over an hour. run_drc.py adds them to every run that has no
# --disable_extra_rules. The other flags drop the main tables and density,
# which leaves only its short forbidden and pin tables beside them. The
# extra rules take their thread count from --density_thr, but even on eight
# threads their deep mode used one core and had no result after hours.
DRC_EXTRA = build/drc_extra
DRC_EXTRA_THREADS ?= 8

.PHONY: drc-extra
drc-extra: $(CHIP)/final.gds
	rm -rf $(DRC_EXTRA) && mkdir -p $(DRC_EXTRA)
	python3 $(SG13_KLAYOUT)/tech/drc/run_drc.py --path=$< --topcell=ossining_chip --run_dir=$(DRC_EXTRA) \
	  --mp=1 --density_thr=$(DRC_EXTRA_THREADS) --no_feol --no_beol --no_offgrid --no_angle --no_density 2>&1 | tee $(DRC_EXTRA)/run.log

# The same rules on overlapping clips of the final GDS
# On the whole chip the deck's deep mode stays for hours on one thread in a
# single interaction step, and its tiled flat mode needs more memory than the
# machine has (record "Extra DRC rules on the final GDS"). Nine clips run in
# parallel, and a marker counts in the clip whose tile holds it.
DRC_CLIPS = build/drc_extra_clips
DRC_CLIP_GRID = 3
PYTHON_EXE ?= python3

.PHONY: drc-extra-clips
drc-extra-clips: $(CHIP)/final.gds
	rm -rf $(DRC_CLIPS)
	$(PYTHON_EXE) flow/drc_clips.py $< $(DRC_CLIPS) --grid $(DRC_CLIP_GRID)
	ls $(DRC_CLIPS)/clip_*.gds | xargs -P $$(( $(DRC_CLIP_GRID) * $(DRC_CLIP_GRID) )) -I{} \
	  bash flow/drc_clip.sh {} $(DRC_CLIPS) $(SG13_KLAYOUT)/tech/drc/run_drc.py
	python3 scripts/drc_markers.py --clips $(DRC_CLIPS)/clips.json | tee $(DRC_CLIPS)/markers.txt

# Whole sign-off with the project's own checks (scripts/signoff.sh): the
# sign-off run in every mode and corner beside the own checks of the routed
# chip and its gate-level simulations
signoff: $(CHIP)/final.gds $(CHIP)/final.v $(CHIP)/final_scan_chains.txt
	bash scripts/signoff.sh

# Hand-off views
# They read the final database as it stands and never rebuild it, so that
# they are what sign-off judged: make signoff and the sign-off run come first.
# One openroad session at a time, since the extracted chip takes about 7 GB.
HANDOFF ?= build/handoff
HANDOFF_SOURCE ?= $(CHIP)
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift capture bist
SIGNOFF_REPORT ?= build/signoff/ossining_chip/report.json
HANDOFF_ENV = FINAL_ODB=$(HANDOFF_SOURCE)/final.odb SCAN_CHAINS=$(CHIP)/final_scan_chains.txt HANDOFF_DIR=$(HANDOFF)
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 3 -exit
HANDOFF_VIEWS = ossining_chip.gds ossining_chip.v ossining_chip.lef pinout.csv pinout.rst scan_chains.txt scan_chains.csv \
  $(foreach corner,$(HANDOFF_CORNERS),ossining_chip_$(corner).lib ossining_chip_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),ossining_chip_$(mode).sdc)

$(HANDOFF)/final.hash: FORCE
	@mkdir -p $(HANDOFF)/logs
	$(call content_hash,$(HANDOFF_SOURCE)/final.odb $(HANDOFF_SOURCE)/final.gds $(HANDOFF_SOURCE)/final.v $(CHIP)/final_scan_chains.txt,)

$(HANDOFF)/ossining_chip.gds: $(HANDOFF)/final.hash
	cp $(HANDOFF_SOURCE)/final.gds $@

# LVS compares ports by name, so the netlist must hold no assign
$(HANDOFF)/ossining_chip.v: $(HANDOFF)/final.hash
	@if grep -n -m 5 -E '^\s*assign\s' $(HANDOFF_SOURCE)/final.v; then echo "$(HANDOFF_SOURCE)/final.v holds assign statements" >&2; exit 1; fi
	cp $(HANDOFF_SOURCE)/final.v $@

$(HANDOFF)/ossining_chip.lef: $(HANDOFF)/final.hash scripts/handoff_lef.tcl
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl 2>&1 | tee $(HANDOFF)/logs/lef.log

$(HANDOFF)/pinout.csv $(HANDOFF)/pinout.rst &: $(HANDOFF)/final.hash scripts/pinout.py flow/floorplan.tcl signoff/chip_setup.toml $(wildcard sdc/*)
	$(HANDOFF_ENV) openroad -python -no_splash -exit scripts/pinout.py 2>&1 | tee $(HANDOFF)/logs/pinout.log

$(HANDOFF)/scan_chains.txt $(HANDOFF)/scan_chains.csv &: $(HANDOFF)/final.hash $(HANDOFF)/pinout.csv scripts/chain_order.py
	python3 scripts/chain_order.py $(CHIP)/final_scan_chains.txt $(HANDOFF)/pinout.csv $(HANDOFF)

$(HANDOFF)/ossining_chip_%.sdc: signoff/chip_setup.toml scripts/handoff_sdc.py $(wildcard sdc/*)
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_sdc.py signoff/chip_setup.toml $* $@

# Each corner in a session of its own, then read back once
$(HANDOFF)/ossining_chip_%.lib $(HANDOFF)/ossining_chip_%.spef: $(HANDOFF)/final.hash $(HANDOFF)/ossining_chip_func.sdc \
    scripts/handoff_timing.tcl
	CORNER=$* FUNC_SDC=$(HANDOFF)/ossining_chip_func.sdc $(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl \
	  2>&1 | tee $(HANDOFF)/logs/timing_$*.log

$(HANDOFF)/logs/readback_%.log: $(HANDOFF)/ossining_chip_%.lib $(HANDOFF)/pinout.csv scripts/handoff_readback.tcl
	LIBERTY=$< PINOUT=$(HANDOFF)/pinout.csv sta -no_init -no_splash -exit scripts/handoff_readback.tcl 2>&1 | tee $@

# The pinout table of the integration notes is this view, committed
doc/pinout.rst: $(HANDOFF)/pinout.rst
	cp $< $@

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/logs/readback_$(corner).log)
	@cmp -s $(HANDOFF)/pinout.rst doc/pinout.rst || { echo "doc/pinout.rst differs from the database's pinout; make doc/pinout.rst" >&2; exit 1; }
	bash scripts/handoff_manifest.sh $(HANDOFF) $(SIGNOFF_REPORT) $(HANDOFF_SOURCE) $(HANDOFF_VIEWS)


# Power by group and unit from a sign-off run's power inputs
SIGNOFF_RUN ?= build/signoff/ossining_chip
POWER_GROUPS ?= build/power_groups
POWER_GROUPS_ENV = SIGNOFF_RUN=$(SIGNOFF_RUN) POWER_GROUPS_DIR=$(POWER_GROUPS)

.PHONY: power-groups
power-groups:
	@mkdir -p $(POWER_GROUPS)
	$(POWER_GROUPS_ENV) openroad -no_init -no_splash -threads 4 -exit scripts/power_groups.tcl 2>&1 | tee $(POWER_GROUPS)/session.log
	$(POWER_GROUPS_ENV) python3 scripts/power_groups.py

# Power of a stage database on the workload activity of the last sign-off run
POWER_STAGE ?= cts
SIGNOFF_ACTIVITY ?= build/signoff/ossining_chip/activity/activity.tcl

.PHONY: power-estimate
power-estimate: $(CHIP)/$(POWER_STAGE).odb
	ODB=$< ACTIVITY=$(SIGNOFF_ACTIVITY) $(OPENROAD) flow/power_estimate.tcl 2>&1 | tee $(CHIP)/reports/$(POWER_STAGE)_power_estimate.txt

check-place: $(CHIP)/placed.odb
	$(OPENROAD) scripts/check_placed.tcl 2>&1 | tee $(CHIP)/logs/check_placed.log

# Rule TM2.bR, which sign-off leaves out, on the placed chip's TopMetal2:
# the core ring, the supply pad straps and the pad cells (the final GDS is
# held to it in scripts/signoff.sh)
.PHONY: check-topmetal2
check-topmetal2: $(CHIP)/placed_merged.gds
	python3 scripts/check_topmetal2_space.py $< --top ossining_chip 2>&1 | tee $(CHIP)/logs/check_topmetal2_placed.log

# Layout picture of the placed chip
KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
  $(foreach sram,1P_512x64 2P_256x32 2P_512x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_$(sram)_c2_bm_bist.lef)

$(CHIP)/placed.def: $(CHIP)/placed.odb
	echo 'read_db $(CHIP)/placed.odb; write_def $@' | $(OPENROAD)

KIT_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_io.gds \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
  $(foreach sram,1P_512x64 2P_256x32 2P_512x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_$(sram)_c2_bm_bist.gds)

runs/place.png: $(CHIP)/placed.def flow/layout_image.py
	klayout -zz -rd def_file=$< -rd png_file=$@ -rd size=800 \
	  -rd lef_files=$(subst $(space),$(comma),$(strip $(KIT_LEFS))) \
	  -rd gds_files=$(subst $(space),$(comma),$(strip $(KIT_GDS))) -r flow/layout_image.py

runs/final.png: $(CHIP)/final.def flow/layout_image.py $(BONDPAD).gds
	klayout -zz -rd def_file=$< -rd png_file=$@ -rd size=1000 -rd layers=Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2 \
	  -rd lef_files=$(subst $(space),$(comma),$(strip $(KIT_LEFS) $(abspath $(BONDPAD).lef))) \
	  -rd gds_files=$(subst $(space),$(comma),$(strip $(KIT_GDS) $(abspath $(BONDPAD).gds))) -r flow/layout_image.py

# One bond pad of the north edge between its I/O cell and the seal ring
runs/bondpad.png: $(CHIP)/final.gds flow/layout_image.py
	klayout -zz -rd gds_file=$< -rd png_file=$@ -rd size=600 -rd window=862,2840,1042,3020 \
	  -rd layers=Activ,TopMetal2,TopVia2,Passiv,EdgeSeal -r flow/layout_image.py

# Unit map of the placed chip
$(CHIP)/units_placed.txt: $(CHIP)/placed.odb flow/unit_map.tcl
	ODB=$< OUT=$@ $(OPENROAD) flow/unit_map.tcl

runs/units_placed.png: $(CHIP)/units_placed.txt flow/unit_map.py
	klayout -zz -rd outline_file=$< -rd png_file=$@ -rd size=800 -r flow/unit_map.py

# Clock network cells by master after the clock tree stage
$(CHIP)/clock_map.txt: $(CHIP)/cts.odb flow/clock_map.tcl
	ODB=$< OUT=$@ $(OPENROAD) flow/clock_map.tcl

runs/clock_map.png: $(CHIP)/clock_map.txt flow/clock_map.py
	klayout -zz -rd outline_file=$< -rd png_file=$@ -rd size=800 -r flow/clock_map.py

picture: runs/place.png runs/final.png runs/units_placed.png runs/bondpad.png runs/clock_map.png

# CI runs the flow through placement. It fails on an SDC warning, an
# unconstrained endpoint, an illegal macro or an open supply (flow/checks.tcl),
# and on a miss of the floorplan and scan targets (scripts/check_placed.tcl).
ci: place check-place

lint:
	bash scripts/lint_rtl.sh

bench:
	bash tb/run_bench.sh

clean:
	rm -rf $(CHIP) $(ORFS_WORK)

FORCE:

.SECONDARY:
