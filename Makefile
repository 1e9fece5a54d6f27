SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

NUM_THREADS ?= 4
LANES ?= 4
CHANNEL ?= 80
FLOW_BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE ?= constraints/func.sdc
SDC_SOURCES = $(SDC_FILE) $(wildcard constraints/*.tcl) /opt/signoff/sdc.tcl

OPENROAD = openroad -exit -no_init -threads $(NUM_THREADS)
# threaded Yosys runs gave different netlists
YOSYS = YOSYS_MAX_THREADS=0 yosys -q
PYTHON_EXE ?= python3

# Yosys's abc hangs when TMPDIR is long.
export TMPDIR := /tmp
export FLOW_BUILD RTL_FILES LANES CHANNEL SDC_FILE

# change stage on the routed database; ECO=0 leaves it out
ECO ?= 1
eco_stage = $(if $(filter 1,$(ECO)),$(FLOW_BUILD)/8_eco.odb)

STAMPS = $(FLOW_BUILD)/stamps
LOGS = $(FLOW_BUILD)/logs

.PHONY: synth floorplan scan pdn place cts route eco gds views final ci-place ci unit-tests bench signoff self-tests grid-drop handoff-ir handoff-checks release FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/3_scan.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
place: $(FLOW_BUILD)/5_place.odb $(FLOW_BUILD)/place.png
cts: $(FLOW_BUILD)/6_cts.odb
route: $(FLOW_BUILD)/7_route.odb
eco: $(FLOW_BUILD)/8_eco.odb
gds: $(FLOW_BUILD)/final.gds
views: $(FLOW_BUILD)/views/tbd_integrator.lef
final: route $(eco_stage) gds views $(FLOW_BUILD)/final.png
ci-place: $(FLOW_BUILD)/5_place_global.odb

# static drop of the placed grid with the six taps as sources
grid-drop: $(FLOW_BUILD)/5_place.odb
	$(OPENROAD) -log $(LOGS)/grid_drop.log flow/grid_drop.tcl

# content stamps
# A stage runs again only when the hash of its inputs changes, because a checkout
# gives every file a new date.
stamp_synth = flow/synth.tcl flow/abc.script $(RTL_FILES)
stamp_floorplan = flow/setup.tcl flow/floorplan.tcl $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/synth_area.txt
stamp_scan = flow/setup.tcl flow/scan.tcl $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/synchronizers.txt
stamp_pdn = flow/setup.tcl flow/pdn.tcl $(FLOW_BUILD)/3_scan.odb
stamp_place = flow/setup.tcl flow/channels.tcl flow/place.tcl flow/stitch.tcl $(FLOW_BUILD)/4_pdn.odb $(SDC_SOURCES)
stamp_cts = flow/setup.tcl flow/channels.tcl flow/trees.tcl flow/reset_tree.tcl flow/cts.tcl $(cts_input) $(SDC_SOURCES)
stamp_route = flow/setup.tcl flow/channels.tcl flow/mouths.tcl flow/tree_nets.tcl flow/clock_routes.tcl flow/route.tcl $(FLOW_BUILD)/6_cts.odb $(SDC_SOURCES)
stamp_eco = flow/setup.tcl flow/channels.tcl flow/trees.tcl flow/straps.tcl flow/finish.tcl flow/tree_nets.tcl flow/clock_routes.tcl flow/eco.tcl $(FLOW_BUILD)/7_route.odb $(SDC_SOURCES)
stamp_gds = flow/gds.py $(FLOW_BUILD)/final.def
stamp_views = flow/setup.tcl flow/views.tcl flow/abstract.py flow/chain_listing.py $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(wildcard constraints/*) /opt/signoff/sdc.tcl

# the placed database already holds the stitched chains
cts_input = $(FLOW_BUILD)/5_place.odb

$(STAMPS)/floorplan.sha256: $(FLOW_BUILD)/synth.v
$(STAMPS)/scan.sha256: $(FLOW_BUILD)/2_floorplan.odb
$(STAMPS)/pdn.sha256: $(FLOW_BUILD)/3_scan.odb
$(STAMPS)/place.sha256: $(FLOW_BUILD)/4_pdn.odb
$(STAMPS)/cts.sha256: $(cts_input)
$(STAMPS)/route.sha256: $(FLOW_BUILD)/6_cts.odb
$(STAMPS)/eco.sha256: $(FLOW_BUILD)/7_route.odb
$(STAMPS)/gds.sha256: $(FLOW_BUILD)/final.def $(eco_stage)
$(STAMPS)/views.sha256: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(eco_stage)

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(stamp_$*); echo "LANES=$(LANES) CHANNEL=$(CHANNEL) SDC_FILE=$(SDC_FILE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stages
$(FLOW_BUILD)/synth.v $(FLOW_BUILD)/synth_area.txt $(FLOW_BUILD)/synchronizers.txt &: $(STAMPS)/synth.sha256
	@mkdir -p $(LOGS)
	for step in front map finish; do \
	  SYNTH_STEP=$$step $(YOSYS) -l $(LOGS)/1_synth_$$step.log -c flow/synth.tcl || exit 1; \
	done
	for lanes in 8 4; do \
	  for step in front map; do \
	    COUNT_LANES=$$lanes SYNTH_STEP=$$step $(YOSYS) -l $(LOGS)/1_count$${lanes}_$$step.log -c flow/synth.tcl || exit 1; \
	  done; \
	done

$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/3_scan.odb: $(STAMPS)/scan.sha256
	$(OPENROAD) -log $(LOGS)/3_scan.log flow/scan.tcl

$(FLOW_BUILD)/4_pdn.odb: $(STAMPS)/pdn.sha256
	$(OPENROAD) -log $(LOGS)/4_pdn.log flow/pdn.tcl

$(FLOW_BUILD)/5_place_global.odb: $(STAMPS)/place.sha256
	PLACE_GLOBAL_ONLY=1 $(OPENROAD) -log $(LOGS)/5_place_global.log flow/place.tcl

$(FLOW_BUILD)/5_place.odb $(FLOW_BUILD)/5_place.def &: $(STAMPS)/place.sha256
	$(OPENROAD) -log $(LOGS)/5_place.log flow/place.tcl

$(FLOW_BUILD)/6_cts.odb: $(STAMPS)/cts.sha256
	$(OPENROAD) -log $(LOGS)/6_cts.log flow/cts.tcl

# The route stage runs in two sessions, split after repair_design (see flow/route.tcl);
# ROUTE_RESUME given on the command line runs one session from that saved database.
$(FLOW_BUILD)/7_route.odb $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def &: $(STAMPS)/route.sha256
	if [ -z "$$ROUTE_RESUME" ]; then \
	  ROUTE_STOP=design $(OPENROAD) -log $(LOGS)/7_route_part1.log flow/route.tcl || exit 1; \
	  ROUTE_RESUME=design $(OPENROAD) -log $(LOGS)/7_route.log flow/route.tcl; \
	else \
	  $(OPENROAD) -log $(LOGS)/7_route.log flow/route.tcl; \
	fi

# The change on the routed database rewrites final.odb and final.def, which the route
# stage wrote first. It is in the chain unless ECO=0. Its two passes run in two sessions
# (see flow/eco.tcl); ECO_RESUME=pass2 on the command line runs the second alone, and
# ECO_RESUME=route starts the first at its detailed route.
$(FLOW_BUILD)/8_eco.odb: $(STAMPS)/eco.sha256
	if [ "$$ECO_RESUME" != pass2 ]; then \
	  ECO_STOP=pass1 $(OPENROAD) -log $(LOGS)/8_eco.log flow/eco.tcl || exit 1; \
	fi; \
	ECO_RESUME=pass2 $(OPENROAD) -log $(LOGS)/8_eco_pass2.log flow/eco.tcl

$(FLOW_BUILD)/final.gds: $(STAMPS)/gds.sha256
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD)/final.def $@ > $(LOGS)/8_gds.log 2>&1 || { tail -5 $(LOGS)/8_gds.log; exit 1; }

# layout views first, since the timing models read their parasitics
# The finished abstract is written last, so that a failed step leaves no target and the
# next make builds the views again.
views_dir = $(FLOW_BUILD)/views
$(views_dir)/tbd_integrator.lef: $(STAMPS)/views.sha256
	@mkdir -p $(LOGS)
	rm -f $@
	for view in layout slow typ fast func shift capture; do \
	  VIEW=$$view $(OPENROAD) -log $(LOGS)/9_views_$$view.log flow/views.tcl || exit 1; \
	done
	openroad -python -exit -no_init flow/chain_listing.py $(FLOW_BUILD)/final.odb $(views_dir)/tbd_integrator_chains.txt \
	  > $(LOGS)/9_views_chains.log 2>&1 || { tail -5 $(LOGS)/9_views_chains.log; exit 1; }
	cp $(FLOW_BUILD)/final.gds $(views_dir)/tbd_integrator.gds
	openroad -python -exit -no_init flow/abstract.py $(FLOW_BUILD)/final.odb $(views_dir)/tbd_integrator_abstract.lef $@.new \
	  > $(LOGS)/9_views_abstract.log 2>&1 || { tail -5 $(LOGS)/9_views_abstract.log; exit 1; }
	rm $(views_dir)/tbd_integrator_abstract.lef
	mv $@.new $@

# IR reports of both cases, from the sign-off runs of make signoff
SIGNOFF_BUILD ?= build/signoff
handoff-ir:
	$(PYTHON_EXE) scripts/ir_handoff.py $(SIGNOFF_BUILD) $(views_dir)

# hand-off checks on the views against the routed database
handoff-checks: views
	openroad -python -exit -no_init scripts/check_lef.py $(FLOW_BUILD)/final.odb $(views_dir)/tbd_integrator.lef
	$(PYTHON_EXE) scripts/check_chains.py $(views_dir)/tbd_integrator.v $(views_dir)/tbd_integrator_chains.txt
	DATABASE=$(FLOW_BUILD)/final.odb VIEWS=$(views_dir) WORK=$(FLOW_BUILD)/checks/liberty bash scripts/check_liberty.sh

# layout picture, cells coloured by unit
$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/5_%.odb flow/layout_dump.py flow/layout_picture.py
	openroad -python -exit -no_init flow/layout_dump.py $< $(FLOW_BUILD)/$*.boxes > $(LOGS)/$*_picture.log 2>&1
	klayout -zz -r flow/layout_picture.py -rd boxes=$(FLOW_BUILD)/$*.boxes -rd picture=$@ -rd width=900 -rd height=610

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.odb $(eco_stage) flow/layout_dump.py flow/layout_picture.py
	openroad -python -exit -no_init flow/layout_dump.py $< $(FLOW_BUILD)/final.boxes > $(LOGS)/final_picture.log 2>&1
	klayout -zz -r flow/layout_picture.py -rd boxes=$(FLOW_BUILD)/final.boxes -rd picture=$@ -rd width=900 -rd height=610

# checks
unit-tests:
	bash tests/unit/run.sh

bench:
	bash tb/run.sh

ci:
	NUM_THREADS=$(NUM_THREADS) bash scripts/ci.sh

# the views stage writes one SPEF for each timing corner
final_spef = SPEF_SLOW=$(FLOW_BUILD)/views/tbd_integrator_slow.spef SPEF_FAST=$(FLOW_BUILD)/views/tbd_integrator_fast.spef

# full sign-off from a clean checkout: every stage to GDS, the command in both IR cases, and the own checks
# The func run writes its figures to runs/signoff.csv (--record).
# Every step runs even when an earlier one fails, and the target fails if any did; the
# failed steps are listed at the end.
signoff: final
	@failed=""; \
	step() { echo "== $$1"; shift; "$$@" || failed="$$failed $$name"; }; \
	name=signoff-func; step "$$name" signoff run signoff/tbd_integrator.toml -j $(NUM_THREADS) --record --out build/signoff/tbd_integrator-func; \
	name=signoff-shift-ir; step "$$name" signoff run signoff/tbd_integrator.toml -j $(NUM_THREADS) -D power_case=shift -D power_workload=test=scan_load \
	  --only power,ir --out build/signoff/tbd_integrator-shift; \
	name=scan-shift; step "$$name" bash scripts/scan_shift_sim.sh $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/scan_chains.txt; \
	name=four-state; step "$$name" bash scripts/four_state_sim.sh $(FLOW_BUILD)/final.odb; \
	name=shift-edges; step "$$name" env DATABASE=$(FLOW_BUILD)/final.odb $(final_spef) openroad -exit -no_init scripts/shift_edges.tcl; \
	name=mbist; step "$$name" bash scripts/mbist_netlist_sim.sh $(FLOW_BUILD)/final.odb; \
	name=clock-trees; step "$$name" env DATABASE=$(FLOW_BUILD)/final.odb $(final_spef) openroad -exit -no_init scripts/clock_trees.tcl; \
	name=reset-clear; step "$$name" env DATABASE=$(FLOW_BUILD)/final.odb $(final_spef) openroad -exit -no_init scripts/reset_clear_timing.tcl; \
	name=handoff-ir; step "$$name" $(MAKE) --no-print-directory handoff-ir; \
	name=handoff-checks; step "$$name" $(MAKE) --no-print-directory handoff-checks; \
	if [ -n "$$failed" ]; then echo "sign-off steps failed:$$failed"; exit 1; fi; \
	echo "sign-off steps all passed"

# the release bars on the database that make signoff built: every check again, and any
# open item fails (the pending list does not excuse it)
release:
	signoff run signoff/tbd_integrator.toml -j $(NUM_THREADS) --release --out build/signoff/tbd_integrator-release

# each own check on a bad input, on the clock-tree database, which is not rebuilt here
self_test_database ?= $(FLOW_BUILD)/6_cts.odb
self-tests:
	bash scripts/scan_shift_sim.sh --self-test $(self_test_database) $(FLOW_BUILD)/scan_chains.txt
	bash scripts/four_state_sim.sh --self-test $(self_test_database)
	DATABASE=$(self_test_database) SELF_TEST=1 openroad -exit -no_init scripts/shift_edges.tcl
	DATABASE=$(self_test_database) SELF_TEST=1 openroad -exit -no_init scripts/clock_trees.tcl
	bash scripts/mbist_netlist_sim.sh --self-test $(self_test_database)
