# Allegheny-ACQ implementation

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
comma := ,
LEVELS := search acq

design = designs/$(1).json
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(design))
flow_sdc = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["flow"]["sdc"][0])' $(design))
boxes_acq := search

# Stage inputs
# A stage reruns when the hash of its inputs changes, never on dates alone.
# The hash file is written only when the hashes change. Its temporary copy is named by the
# shell's process number, so that makes running side by side never write the same one.
update_hash = new=$@.$$$$; sha256sum $(1) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
flow_common := flow/settings.tcl flow/common.tcl
inputs_synth = tools/synth.tcl flow/settings.tcl $(design) $(call flow_sdc,$(1)) $(wildcard sdc/$(1)_*.sdc) $(rtl_files)
inputs_floorplan = $(flow_common) flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl $(BUILD)/$(1)/synth.v $(views_$(1))
inputs_abstract = $(flow_common) flow/$(1)/settings.tcl flow/$(1)/abstract.tcl $(BUILD)/$(1)/final.odb
inputs_early_views = $(flow_common) flow/$(1)/settings.tcl flow/$(1)/abstract.tcl $(BUILD)/$(1)/5_place.odb

# The top is placed around the routed partition's abstract and the placed partition's timing,
# and its later stages read the routed partition's timing. Both are set ahead of the stage
# hashes, which expand them when they are defined.
views_acq := $(BUILD)/search/search.lef $(BUILD)/search/search_place_slow.lib
search_views := $(BUILD)/search/search.lef $(foreach corner,slow typ fast,$(BUILD)/search/search_$(corner).lib)
inputs_scan = $(flow_common) flow/scan.tcl flow/$(1)/settings.tcl flow/$(1)/scan_insert.tcl $(BUILD)/$(1)/1_floorplan.odb
inputs_pdn = $(flow_common) flow/$(1)/settings.tcl flow/$(1)/pdn.tcl $(BUILD)/$(1)/2_scan.odb
inputs_stitch = $(flow_common) flow/scan.tcl flow/$(1)/settings.tcl flow/$(1)/scan_stitch.tcl $(BUILD)/$(1)/3_pdn.odb
# The top places with a script of its own, which also builds the trees of its scan enable and resets.
place_script_search := flow/place.tcl
place_script_acq := flow/acq/place.tcl
inputs_place = $(flow_common) flow/$(1)/settings.tcl $(place_script_$(1)) $(BUILD)/$(1)/4_stitch.odb
inputs_cts = $(flow_common) $(LAYOUT_HOOKS) flow/$(1)/settings.tcl $(stage_common_$(1)) $(cts_script_$(1)) $(later_views_$(1)) $(BUILD)/$(1)/5_place.odb
inputs_groute = $(flow_common) $(LAYOUT_HOOKS) flow/$(1)/settings.tcl $(stage_common_$(1)) $(groute_script_$(1)) $(later_views_$(1)) $(BUILD)/$(1)/6_cts.odb
# The top's later stages read the partition's routed views at each corner, with scripts of their own.
cts_script_search := flow/cts.tcl
cts_script_acq := flow/acq/cts.tcl
# The top's stages from the clock tree on share procedures of their own.
stage_common_acq := flow/acq/common.tcl
groute_script_search := flow/groute.tcl
groute_script_acq := flow/acq/groute.tcl
route_script_search := flow/route.tcl
route_script_acq := flow/acq/route.tcl
finish_script_search := flow/finish.tcl
finish_script_acq := flow/acq/finish.tcl
later_views_acq = flow/acq/common.tcl $(search_views)
inputs_route = $(flow_common) $(LAYOUT_HOOKS) flow/$(1)/settings.tcl $(stage_common_$(1)) $(route_script_$(1)) $(later_views_$(1)) $(BUILD)/$(1)/7_groute.odb
inputs_finish = $(flow_common) $(LAYOUT_HOOKS) flow/$(1)/settings.tcl $(stage_common_$(1)) $(finish_script_$(1)) $(later_views_$(1)) $(BUILD)/$(1)/8_route.odb
inputs_gds = flow/gds.py $(design) $(BUILD)/$(1)/final.odb $(foreach box,$(boxes_$(1)),$(BUILD)/$(box)/final.gds $(BUILD)/$(box)/$(box).lef)

# Kit views for the GDS
kit_platform := $(FLOW_HOME)/platforms/ihp-sg13g2
kit_srams := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
macros = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(design))
kit_macros = $(filter-out $(boxes_$(1)),$(call macros,$(1)))
# The SRAMs' layouts hold empty placeholder cells of their own.
gds_empty_cells := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Environment of the layout scripts
layout_env = LEVEL=$(1) BUILD=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC=$(call flow_sdc,$(1)) PARTITION=$(BUILD)/search
top_of = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(design))

define stage_hash
$(BUILD)/$(1)/$(2).hash: $$(call inputs_$(2),$(1)) $$(wildcard sdc/$(1)_*.sdc) FORCE
	@mkdir -p $$(@D)
	@$$(call update_hash,$$(filter-out FORCE,$$^))
endef

define layout_stage
$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/$(2).hash
	$$(call layout_env,$(1)) $$(LAYOUT) $(4) 2>&1 | tee $(BUILD)/$(1)/$(3).log > /dev/null
endef

define level_flow
$(foreach stage,synth floorplan scan pdn stitch place,$(eval $(call stage_hash,$(1),$(stage))))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	printf '%s\n' $$(call rtl_files,$(1)) > $(BUILD)/$(1)/rtl.files
	rm -rf $(BUILD)/$(1)/stages
	$$(SYNTHESIS) $(1) $$(call top_of,$(1)) $(BUILD)/$(1)/rtl.files $$(call flow_sdc,$(1)) $(BUILD)/$(1) $$(boxes_$(1)) \
	  2>&1 | tee $(BUILD)/$(1)/synth.log > /dev/null

$(call layout_stage,$(1),floorplan,1_floorplan,flow/$(1)/floorplan.tcl)
$(call layout_stage,$(1),scan,2_scan,flow/$(1)/scan_insert.tcl)
$(call layout_stage,$(1),pdn,3_pdn,flow/$(1)/pdn.tcl)
$(call layout_stage,$(1),stitch,4_stitch,flow/$(1)/scan_stitch.tcl)
$(call layout_stage,$(1),place,5_place,$(place_script_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call level_flow,$(level))))

# Top from the clock tree to the routed and filled layout
$(foreach stage,cts groute route finish,$(eval $(call stage_hash,acq,$(stage))))
$(eval $(call layout_stage,acq,cts,6_cts,flow/acq/cts.tcl))
$(eval $(call layout_stage,acq,groute,7_groute,flow/acq/groute.tcl))
$(eval $(call layout_stage,acq,route,8_route,flow/acq/route.tcl))
$(eval $(call layout_stage,acq,finish,final,flow/acq/finish.tcl))

# Partition from placement to GDS
$(foreach stage,cts groute route finish gds abstract early_views,$(eval $(call stage_hash,search,$(stage))))
$(eval $(call layout_stage,search,cts,6_cts,flow/cts.tcl))
$(eval $(call layout_stage,search,groute,7_groute,flow/groute.tcl))
$(eval $(call layout_stage,search,route,8_route,flow/route.tcl))
$(eval $(call layout_stage,search,finish,final,flow/finish.tcl))

# GDS of each level, the partitions' own GDS merged into the top
# KLayout finds the LEF files from the DEF's folder, so they are given whole paths.
gds_merge = klayout -zz -r flow/gds.py -rd DEF=$(1)/final.def -rd OUT=$(1)/final.gds \
  -rd TECH=$(kit_platform)/sg13g2.lyt -rd MAP=$(kit_platform)/sg13g2.map \
  -rd "LEFS=$(kit_platform)/lef/sg13g2_tech.lef $(kit_platform)/lef/sg13g2_stdcell.lef $(foreach macro,$(call kit_macros,$(2)),$(kit_srams)/lef/$(macro).lef) $(foreach box,$(boxes_$(2)),$(abspath $(BUILD)/$(box)/$(box).lef))" \
  -rd "GDS=$(kit_platform)/gds/sg13g2_stdcell.gds $(foreach macro,$(call kit_macros,$(2)),$(kit_srams)/gds/$(macro).gds)" \
  -rd "BLOCKS=$(foreach box,$(boxes_$(2)),$(BUILD)/$(box)/final.gds)" \
  -rd 'ALLOW_EMPTY=$(gds_empty_cells)' 2>&1 | tee $(1)/gds.log > /dev/null

define level_gds
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.hash
	$$(call gds_merge,$(BUILD)/$(1),$(1))
endef
$(eval $(call stage_hash,acq,gds))
$(foreach level,$(LEVELS),$(eval $(call level_gds,$(level))))

# Views for the top, one corner a session
$(search_views) &: $(BUILD)/search/abstract.hash
	$(foreach corner,slow typ fast,CORNER=$(corner) STAGE=final $(call layout_env,search) $(LAYOUT) flow/search/abstract.tcl \
	  2>&1 | tee $(BUILD)/search/abstract_$(corner).log > /dev/null &&) true

$(BUILD)/search/search_place_slow.lib: $(BUILD)/search/early_views.hash
	CORNER=slow STAGE=5_place $(call layout_env,search) $(LAYOUT) flow/search/abstract.tcl 2>&1 | tee $(BUILD)/search/early_views.log > /dev/null

FORCE:

# Targets by level and stage
define level_targets
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/1_floorplan.odb
$(1)-scan: $(BUILD)/$(1)/2_scan.odb
$(1)-pdn: $(BUILD)/$(1)/3_pdn.odb
$(1)-stitch: $(BUILD)/$(1)/4_stitch.odb
$(1)-place: $(BUILD)/$(1)/5_place.odb

$(1)-utilization: $(BUILD)/$(1)/5_place.odb
	$(call layout_env,$(1)) $(LAYOUT) scripts/utilization.tcl

$(1)-check-floorplan: $(BUILD)/$(1)/5_place.odb
	$(call layout_env,$(1)) ODB=$(BUILD)/$(1)/5_place.odb $(LAYOUT) scripts/check_floorplan.tcl

$(1)-check-floorplan-final: $(BUILD)/$(1)/final.odb
	$(call layout_env,$(1)) ODB=$(BUILD)/$(1)/final.odb $(LAYOUT) scripts/check_floorplan.tcl

$(1)-early: $(BUILD)/$(1)/5_place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/5_place.def

$(1)-picture: $(BUILD)/$(1)/5_place.odb
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) BUILD=$(BUILD)/$(1) openroad -no_splash -exit scripts/picture.tcl

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-stitch $(1)-place $(1)-utilization $(1)-check-floorplan \
  $(1)-check-floorplan-final $(1)-early $(1)-picture
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

acq-cts: $(BUILD)/acq/6_cts.odb
acq-groute: $(BUILD)/acq/7_groute.odb
acq-route: $(BUILD)/acq/8_route.odb
acq-finish: $(BUILD)/acq/final.odb
acq-gds: $(BUILD)/acq/final.gds
acq-final: acq-gds

search-cts: $(BUILD)/search/6_cts.odb
search-groute: $(BUILD)/search/7_groute.odb
search-route: $(BUILD)/search/8_route.odb
search-finish: $(BUILD)/search/final.odb
search-gds: $(BUILD)/search/final.gds
search-abstract: $(search_views) $(BUILD)/search/search_place_slow.lib
search-final: search-gds search-abstract

search-picture-final: $(BUILD)/search/final.odb
	QT_QPA_PLATFORM=offscreen LEVEL=search BUILD=$(BUILD)/search STAGE=final MICRONS_PER_PIXEL=5.5 PICTURE=runs/search-final.png \
	  openroad -no_splash -exit scripts/picture.tcl

acq-picture-final: $(BUILD)/acq/final.odb
	QT_QPA_PLATFORM=offscreen LEVEL=acq BUILD=$(BUILD)/acq STAGE=final MICRONS_PER_PIXEL=12 PICTURE=runs/acq-final.png \
	  openroad -no_splash -exit scripts/picture.tcl

# Spare cells marked on each level, routed unless SPARES_STAGE names another stage (5_place)
SPARES_STAGE ?= final

search-picture-spares: $(BUILD)/search/$(SPARES_STAGE).odb
	QT_QPA_PLATFORM=offscreen LEVEL=search BUILD=$(BUILD)/search STAGE=$(SPARES_STAGE) PICTURE=runs/search-spares.png \
	  openroad -gui -no_splash -exit scripts/spares_picture.tcl

acq-picture-spares: $(BUILD)/acq/$(SPARES_STAGE).odb
	QT_QPA_PLATFORM=offscreen LEVEL=acq BUILD=$(BUILD)/acq PARTITION=$(BUILD)/search STAGE=$(SPARES_STAGE) \
	  PICTURE=runs/acq-spares.png openroad -gui -no_splash -exit scripts/spares_picture.tcl

# The top is held to its constraints on the synthesized netlist until the partition's views exist.
acq-early-synth: $(BUILD)/acq/synth.v
	signoff run signoff/acq.toml --early $(BUILD)/acq/synth.v

# Equivalence of the partition's placed netlist with its RTL
search-equivalence: $(BUILD)/search/5_place.odb
	$(EQUIVALENCE) search search $(BUILD)/search/rtl.files $(BUILD)/search/5_place.v $(BUILD)/search/stages \
	  $(BUILD)/search/equivalence 2>&1 | tee $(BUILD)/search/equivalence.log

# Cells by unit, from a synthesis that keeps each unit whole (build/sizing/LEVEL/synth.rpt)
units_acq := acq_band acq_codegen acq_table acq_scheduler acq_crossband acq_bumpjump acq_result acq_host acq_resets \
  acq_watchdog acq_stamp
units_search := search_chain search_config search_cordic search_wipeoff search_twiddle search_butterfly search_product \
  search_magnitude search_report search_sequencer
sizing:
	$(foreach level,$(LEVELS),mkdir -p $(BUILD)/sizing/$(level) && \
	  printf '%s\n' $(call rtl_files,$(level)) > $(BUILD)/sizing/$(level).files && \
	  KEEP_UNITS="$(units_$(level))" $(SYNTHESIS) $(level) $(call top_of,$(level)) $(BUILD)/sizing/$(level).files \
	  $(call flow_sdc,$(level)) $(BUILD)/sizing/$(level) $(boxes_$(level)) > $(BUILD)/sizing/$(level).log 2>&1 && \
	  awk '/^=== /{unit=$$2} /cells$$/{print "$(level)", unit, $$1, $$2}' $(BUILD)/sizing/$(level)/synth.rpt &&) true

# The reference model's studies of the bump-jump test that the Interface quotes, with the
# delay on whole raw samples and between them
bumpjump-share:
	python3 model/bumpjump_share.py --trials 400 --seed 1

bumpjump-fraction:
	python3 model/bumpjump_fraction.py --trials 400 --seed 1 --processes 4

.PHONY: bumpjump-share bumpjump-fraction

# Outline from the cell areas as routed, recorded in runs/signoff.csv, and the SRAMs of each netlist
outline: $(BUILD)/search/synth.v $(BUILD)/acq/synth.v
	python3 scripts/outline.py $(BUILD)/search/synth.v $(BUILD)/acq/synth.v runs/signoff.csv

# The floorplan check must catch a damaged layout.
check-floorplan-fails: $(BUILD)/search/5_place.odb
	mkdir -p $(BUILD)/flowtest
	$(call layout_env,search) ODB=$(BUILD)/search/5_place.odb OUT=$(BUILD)/flowtest/damaged.odb \
	  $(LAYOUT) tests/cases/damaged_floorplan.tcl > $(BUILD)/flowtest/damage.log 2>&1
	if $(call layout_env,search) ODB=$(BUILD)/flowtest/damaged.odb $(LAYOUT) scripts/check_floorplan.tcl \
	  > $(BUILD)/flowtest/damaged_check.log 2>&1; then \
	  echo "the floorplan check passed a damaged layout"; exit 1; fi
	grep '^FAIL sram_supply_u_ram_code' $(BUILD)/flowtest/damaged_check.log
	grep '^FAIL macro_gap' $(BUILD)/flowtest/damaged_check.log
	grep -c '^FAIL' $(BUILD)/flowtest/damaged_check.log

# The same check must fail the routed top on the outline that it had before the 4:1 derivation.
check-floorplan-old-outline: $(BUILD)/acq/final.odb
	mkdir -p $(BUILD)/flowtest
	$(call layout_env,acq) ODB=$(BUILD)/acq/final.odb OUT=$(BUILD)/flowtest/old_outline_final.odb \
	  $(LAYOUT) tests/cases/old_outline.tcl > $(BUILD)/flowtest/old_outline.log 2>&1
	if $(call layout_env,acq) ODB=$(BUILD)/flowtest/old_outline_final.odb $(LAYOUT) scripts/check_floorplan.tcl \
	  > $(BUILD)/flowtest/old_outline_check.log 2>&1; then \
	  echo "the floorplan check passed the old outline"; exit 1; fi
	grep '^FAIL aspect' $(BUILD)/flowtest/old_outline_check.log
	grep '^FAIL utilization' $(BUILD)/flowtest/old_outline_check.log

# Four-state reset check of each level's RTL, on three seeds
four-state:
	for level in $(LEVELS); do \
	  for seed in 1 2 3; do BUILD=$(BUILD) SEED=$$seed tclsh scripts/four_state/run.tcl $$level || exit 1; done; \
	done

# The same check must catch a control register without its reset.
four-state-bad:
	for level in $(LEVELS); do \
	  BUILD=$(BUILD) tclsh scripts/four_state/run.tcl $$level --bad tests/cases/four_state_$${level}_reset.patch || exit 1; \
	done

# Scan shift through every chain of the final netlists, the partition's alone and the
# top's through its partitions
scan-shift: $(BUILD)/search/final.odb $(BUILD)/acq/final.odb
	BUILD=$(BUILD) tclsh scripts/scan_shift/run.tcl search
	BUILD=$(BUILD) tclsh scripts/scan_shift/run.tcl acq --partition $(BUILD)/search/final.v

# The same check must catch a cut chain at each level.
scan-shift-bad: $(BUILD)/search/final.odb $(BUILD)/acq/final.odb
	BUILD=$(BUILD) tclsh scripts/scan_shift/run.tcl search --bad tests/cases/scan_chain_cut.tcl
	BUILD=$(BUILD) tclsh scripts/scan_shift/run.tcl acq --partition $(BUILD)/search/final.v --bad tests/cases/scan_chain_cut.tcl

# Band clock stops and restarts of the top, on its RTL and on its final netlist with the
# partition's. The netlist simulates about 16 times slower, so STOP_RESTART_NETLIST_PLAN=netlist
# runs five of the stops in place of all 18.
STOP_RESTART_NETLIST_PLAN ?= full

stop-restart:
	@mkdir -p $(BUILD)/stop_restart
	BUILD=$(BUILD) OUT=$(BUILD)/stop_restart tclsh scripts/stop_restart/run.tcl 2>&1 | tee $(BUILD)/stop_restart/rtl.log

stop-restart-netlist: $(BUILD)/search/final.odb $(BUILD)/acq/final.odb
	@mkdir -p $(BUILD)/stop_restart
	BUILD=$(BUILD) OUT=$(BUILD)/stop_restart tclsh scripts/stop_restart/run.tcl --netlist $(BUILD)/acq/final.v \
	  --partition $(BUILD)/search/final.v --plan $(STOP_RESTART_NETLIST_PLAN) 2>&1 | tee $(BUILD)/stop_restart/netlist.log

# The same run must fail on a late resume, on a word of the other band never written, and on a
# read of the word that capture holds across the stop.
stop-restart-bad:
	@mkdir -p $(BUILD)/stop_restart
	for plant in resume lost partial; do \
	  BUILD=$(BUILD) OUT=$(BUILD)/stop_restart tclsh scripts/stop_restart/run.tcl --bad $$plant || exit 1; \
	done 2>&1 | tee $(BUILD)/stop_restart/bad.log

# Directed tests outside the sign-off bench
# Each runs on rtl/ unless RTL names another copy of the tree. race emulates inside the top a
# reset that lands between two paths of unequal delay. bumpjump takes about 25 ms of simulated time.
RTL ?= rtl
DIRECTED_OUT ?= $(BUILD)/directed
directed = @mkdir -p $(DIRECTED_OUT); RTL=$(RTL) OUT=$(DIRECTED_OUT) tclsh scripts/directed/run.tcl $(1) 2>&1 \
  | tee $(DIRECTED_OUT)/$(firstword $(1)).log; exit $${PIPESTATUS[0]}

race:
	$(call directed,race acq_race_tb)

bumpjump:
	$(call directed,bumpjump acq_tb +test=bumpjump)

noncoh-restart:
	$(call directed,noncoh_restart acq_tb +test=noncoh_restart)

# Each directed test must fail on release 2.1's RTL, which the patch in tests/cases makes from
# rtl/. make release-2.1-patch writes that patch again after a change to rtl/.
release_2.1_commit := 8d7475f
release_2.1_dir := $(BUILD)/release_2.1
release_2.1_patch := tests/cases/release_2.1_rtl.patch

$(release_2.1_dir)/rtl.hash: $(shell find rtl -type f | sort) $(release_2.1_patch) FORCE
	@mkdir -p $(@D)
	@$(call update_hash,$(filter-out FORCE,$^))

$(release_2.1_dir)/rtl/.patched: $(release_2.1_dir)/rtl.hash
	rm -rf $(release_2.1_dir)/rtl
	cp -r rtl $(release_2.1_dir)/rtl
	patch -p1 -s -d $(release_2.1_dir) --no-backup-if-mismatch < $(release_2.1_patch)
	touch $@

directed-bad: $(release_2.1_dir)/rtl/.patched
	@failed=""; \
	for test in race noncoh-restart bumpjump; do \
	  status=0; \
	  $(MAKE) --no-print-directory $$test RTL=$(release_2.1_dir)/rtl DIRECTED_OUT=$(release_2.1_dir)/directed > /dev/null 2>&1 || status=$$?; \
	  tail -1 $(release_2.1_dir)/directed/$${test/-/_}.log; \
	  [ $$status -ne 0 ] && tail -1 $(release_2.1_dir)/directed/$${test/-/_}.log | grep -q '^FAIL ' || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "passed or could not run on release 2.1's RTL:$$failed"; exit 1; fi; \
	echo "PASS directed tests: each fails on release 2.1's RTL"

release-2.1-patch:
	{ echo "Release 2.1's RTL made from rtl/ (written by make release-2.1-patch with git diff)"; \
	  git diff HEAD $(release_2.1_commit) -- rtl; } > $(release_2.1_patch)

.PHONY: race bumpjump noncoh-restart directed-bad release-2.1-patch

# Continuous integration
# The sign-off command's checks read no layout, so they run beside the flow's steps, which
# build the layouts that the scan shift check needs.
ci_steps_signoff := signoff-search signoff-acq four-state four-state-bad race noncoh-restart bumpjump directed-bad
ci_steps_flow := search-place search-equivalence search-early acq-early-synth search-check-floorplan \
  check-floorplan-fails scan-shift scan-shift-bad

# The partition's bench passes, so its coverage and mutants run too.
signoff_checks_search := lock,design,bench,coverage,mutants
signoff_checks_acq := lock,design,bench,coverage,mutants

signoff-%:
	signoff run signoff/$*.toml --only $(signoff_checks_$*) --out $(BUILD)/signoff/ci_$*

ci-flow: search-place search-equivalence search-early search-check-floorplan

ci_run = for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/ci_$$step.log 2>&1; then \
	    echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    tail -20 $(BUILD)/ci_$$step.log; echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; \
	  fi; \
	done > $(BUILD)/ci_$(2).out 2>&1

ci:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/ci_signoff.out $(BUILD)/ci_flow.out
	@{ $(call ci_run,$(ci_steps_signoff),signoff); } & \
	$(call ci_run,$(ci_steps_flow),flow); \
	wait; \
	cat $(BUILD)/ci_signoff.out $(BUILD)/ci_flow.out; \
	steps=$$(echo $(ci_steps_signoff) $(ci_steps_flow) | wc -w); \
	passed=0; \
	for step in $(ci_steps_signoff) $(ci_steps_flow); do \
	  if cat $(BUILD)/ci_signoff.out $(BUILD)/ci_flow.out | grep -qE "^PASS $$step \([0-9]+ s\)$$"; then passed=$$((passed + 1)); fi; \
	done; \
	echo "$$passed passed, $$((steps - passed)) failed"; \
	test $$passed -eq $$steps

tool-versions:
	@$(TOOL_VERSIONS)

# Sign-off of every level, partition first, then the project's own checks
# Each step runs even when one before it fails, and the target fails at the end.
SIGNOFF_ARGS := -j 8
own_checks := four-state four-state-bad scan-shift scan-shift-bad search-check-floorplan acq-check-floorplan \
  search-check-floorplan-final acq-check-floorplan-final check-floorplan-old-outline check-floorplan-fails $(if $(wildcard scripts/flat_timing*),flat-timing flat-timing-bad) \
  $(if $(wildcard scripts/clock_tree*),clock-tree clock-tree-bad) antenna-strict antenna-strict-bad sram-seams sram-seams-bad
# Named through a variable, so that make -n prints the checks and runs none of them.
check_make = $(MAKE) --no-print-directory

# Both levels, partition first
signoff_configs := search acq
# The checks that read only a GDS run single-threaded for up to an hour each, so they run in
# lanes of their own beside the sign-off runs, one check after another in a lane (the seam
# checks share the bare SRAMs' runs). The other checks follow the sign-off runs.
signoff_lanes := antenna-strict sram-seams,sram-seams-bad,antenna-strict-bad
signoff_lane_checks = $(subst $(comma), ,$(signoff_lanes))
signoff_after = $(filter-out $(signoff_lane_checks),$(own_checks))
signoff_build := search-final acq-final $(BUILD)/antenna/strict.drc
# A check's log and exit status go into the sign-off folder, and its last line to the screen.
signoff_check = $(check_make) $$check > $(BUILD)/signoff/$$check.log 2>&1; echo $$? > $(BUILD)/signoff/$$check.status; \
  echo "$$check: $$(tail -1 $(BUILD)/signoff/$$check.log)"

signoff:
	$(MAKE) --no-print-directory $(signoff_build)
	@mkdir -p $(BUILD)/signoff
	@rm -f $(foreach check,$(own_checks),$(BUILD)/signoff/$(check).status)
	@for lane in $(signoff_lanes); do \
	  for check in $${lane//,/ }; do $(signoff_check); done & \
	done; \
	failed=""; \
	for config in $(signoff_configs); do \
	  signoff run signoff/$$config.toml --out $(BUILD)/signoff/$$config $(SIGNOFF_ARGS) || failed="$$failed signoff-$$config"; \
	done; \
	for check in $(signoff_after); do $(signoff_check); done; \
	wait; \
	$(check_make) signoff-verdict failed="$$failed"

# Verdict on the own checks' exit status. A failed check that stands in signoff/pending
# is open, as the command treats its own rows, except under --release.
signoff-verdict:
	@failed="$(failed)"; open=""; \
	for check in $(own_checks); do \
	  [ "$$(cat $(BUILD)/signoff/$$check.status 2>/dev/null)" = 0 ] && continue; \
	  if [[ "$(SIGNOFF_ARGS)" != *--release* ]] && grep -q "^$$check[[:space:]]" signoff/pending; then \
	    open="$$open $$check"; \
	  else \
	    failed="$$failed $$check"; \
	  fi; \
	done; \
	if [ -n "$$open" ]; then echo "open, listed in signoff/pending:$$open"; fi; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Views handed on from the routed levels
# Parasitics come from the sign-off runs, which extract each corner apart, and
# only from a run that judged the layout now built. A layout is named by its level.
handoff_dir := $(BUILD)/handoff
handoff_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
handoff_corner_slow := slow_1p08V_125C
handoff_corner_typ := typ_1p20V_25C
handoff_corner_fast := fast_1p32V_m40C
SIGNOFF_search ?= $(BUILD)/signoff/search
SIGNOFF_acq ?= $(BUILD)/signoff/acq
layout_dir_search = $(BUILD)/search
layout_dir_acq = $(BUILD)/acq
level_of_search := search
level_of_acq := acq
signoff_parasitics = $(SIGNOFF_$(1))/parasitics/$(handoff_corner_$(2)).spef
check_signed = cmp $(SIGNOFF_$(1))/layout/final.def $(layout_dir_$(1))/final.def

# Top views for the chip, one corner a session, on the sign-off run's extraction
# The models are written in the functional mode. The flow's constraints leave the test
# controls free, and the models keep no false path with -to, so the band and APB inputs
# would be checked against core_clk through the test clock muxes.
top_views = $(layout_dir_$(1))/acq.lef $(foreach corner,slow typ fast,$(layout_dir_$(1))/acq_$(corner).lib)

define top_views_rule
$(layout_dir_$(1))/views.hash: $(flow_common) flow/acq/settings.tcl flow/acq/abstract.tcl $(layout_dir_$(1))/final.odb \
  $(search_views) $$$$(foreach corner,slow typ fast,$$$$(call signoff_parasitics,$(1),$$$$(corner))) FORCE
	@$$(call update_hash,$$(filter-out FORCE,$$^))

$(call top_views,$(1)) &: $(layout_dir_$(1))/views.hash
	$$(call check_signed,$(1))
	$$(foreach corner,slow typ fast,CORNER=$$(corner) BUILD=$(layout_dir_$(1)) SDC=sdc/acq_func.sdc PARTITION=$(BUILD)/search \
	  PARASITICS=$$(call signoff_parasitics,$(1),$$(corner)) $$(LAYOUT) flow/acq/abstract.tcl \
	  2>&1 | tee $(layout_dir_$(1))/abstract_$$(corner).log > /dev/null &&) true
endef
$(eval $(call top_views_rule,acq))

acq-abstract: $(call top_views,acq)

RELEASE_NAME := 3.0
handoff_top := acq
handoff_keys := search $(handoff_top)
handoff_top_dir := $(layout_dir_$(handoff_top))

# Constraints of both modes with every value resolved on the final layouts
# Each is read back and must give the original's slacks at the slow and fast corners.
constraints_dir := $(BUILD)/constraints
resolve_env = LEVEL=$(level_of_$(1)) MODE=$(2) BUILD=$(constraints_dir) ODB=$(layout_dir_$(1))/final.odb PARTITION=$(BUILD)/search \
  PARASITICS="$(foreach corner,slow typ fast,$(corner) $(call signoff_parasitics,$(1),$(corner)))" \
  FIGURES=$(constraints_dir)/$(1)_$(2).figures

handoff-constraints: $(foreach key,$(handoff_keys),$(layout_dir_$(key))/final.odb) $(search_views)
	$(foreach key,$(handoff_keys),$(call check_signed,$(key)) &&) true
	mkdir -p $(constraints_dir)
	$(foreach key,$(handoff_keys),$(foreach mode,func shift, \
	  $(call resolve_env,$(key),$(mode)) SDC=sdc/$(level_of_$(key))_$(mode).sdc OUT=$(constraints_dir)/$(key)_$(mode).sdc \
	    $(LAYOUT) scripts/resolve_sdc.tcl > $(constraints_dir)/$(key)_$(mode)_resolve.log 2>&1 && \
	  $(call resolve_env,$(key),$(mode)) SDC=$(constraints_dir)/$(key)_$(mode).sdc EXPECT=$(constraints_dir)/$(key)_$(mode).sdc \
	    $(LAYOUT) scripts/resolve_sdc.tcl 2>&1 | tee $(constraints_dir)/$(key)_$(mode)_check.log | sed -n '/^level /,$$p' &&)) true

# The same check must fail on resolved constraints with one value changed.
handoff-constraints-bad: handoff-constraints
	mkdir -p $(constraints_dir)/bad
	tclsh tests/cases/resolved_sdc_changed.tcl $(constraints_dir)/$(handoff_top)_func.sdc $(constraints_dir)/bad/acq_func.sdc
	if $(call resolve_env,$(handoff_top),func) BUILD=$(constraints_dir)/bad SDC=$(constraints_dir)/bad/acq_func.sdc \
	  EXPECT=$(constraints_dir)/$(handoff_top)_func.sdc $(LAYOUT) scripts/resolve_sdc.tcl > $(constraints_dir)/bad/check.log 2>&1; then \
	  echo "the constraints check passed a changed value"; exit 1; fi
	grep '^FAIL resolved constraints acq func: slow setup all' $(constraints_dir)/bad/check.log

# The stop and restart simulation of the top's netlist goes with the views. A release
# (make handoff RELEASE=1) needs its passing log, newer than both netlists.
stop_restart_log := $(BUILD)/stop_restart/netlist.log

handoff: search-final $(handoff_top_dir)/final.gds $(call top_views,$(handoff_top)) handoff-constraints handoff-constraints-bad
	$(foreach key,$(handoff_keys),$(call check_signed,$(key)) &&) true
	rm -rf $(handoff_dir)
	mkdir -p $(handoff_dir)/acq $(handoff_dir)/search
	echo "release $(RELEASE_NAME)" > $(handoff_dir)/RELEASE
	cp $(handoff_top_dir)/final.gds $(handoff_dir)/acq/acq.gds
	cp $(BUILD)/search/final.gds $(handoff_dir)/search/search.gds
	cp $(call top_views,$(handoff_top)) $(handoff_dir)/acq/
	cp $(BUILD)/search/search.lef $(foreach corner,slow typ fast,$(BUILD)/search/search_$(corner).lib) $(handoff_dir)/search/
	$(foreach key,$(handoff_keys),cp $(layout_dir_$(key))/final.v $(handoff_dir)/$(level_of_$(key))/$(level_of_$(key)).v &&) true
	$(foreach key,$(handoff_keys),cp $(constraints_dir)/$(key)_func.sdc $(handoff_dir)/$(level_of_$(key))/$(level_of_$(key))_func.sdc && \
	  cp $(constraints_dir)/$(key)_shift.sdc $(handoff_dir)/$(level_of_$(key))/$(level_of_$(key))_shift.sdc &&) true
	$(foreach key,$(handoff_keys),$(foreach corner,$(handoff_corners), \
	  cp $(SIGNOFF_$(key))/parasitics/$(corner).spef $(handoff_dir)/$(level_of_$(key))/$(level_of_$(key))_$(corner).spef &&)) true
	if [ -n "$(RELEASE)" ]; then \
	  test -f $(stop_restart_log) || { echo "no stop-restart log $(stop_restart_log) for the release"; exit 1; }; \
	  test $(stop_restart_log) -nt $(handoff_top_dir)/final.v -a $(stop_restart_log) -nt $(BUILD)/search/final.v \
	    || { echo "$(stop_restart_log) is older than the netlists"; exit 1; }; \
	  grep -q 'BENCH PASS' $(stop_restart_log) || { echo "$(stop_restart_log) does not pass"; exit 1; }; \
	fi
	if [ -f $(stop_restart_log) ]; then cp $(stop_restart_log) $(handoff_dir)/acq/stop_restart_netlist.log; \
	  else echo "note: no stop-restart log $(stop_restart_log), left out of the hand-off"; fi
	cd $(handoff_dir) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

.PHONY: acq-abstract handoff-constraints handoff-constraints-bad

.PHONY: signoff-verdict sizing check-floorplan-old-outline four-state four-state-bad scan-shift scan-shift-bad stop-restart stop-restart-netlist stop-restart-bad FORCE search-abstract outline check-floorplan-fails ci ci-flow search-equivalence acq-early-synth tool-versions acq-cts acq-groute acq-route acq-finish \
  acq-gds acq-final acq-picture-final search-cts search-groute search-route search-finish search-gds search-final \
  search-picture-final search-picture-spares acq-picture-spares signoff handoff

# Flat timing and clock trees of the whole hierarchy
# Each level's netlist and parasitics come from its sign-off run where that run holds the
# current layout, else from the flow, whose one extraction then serves both corners.
corner_name_slow := slow_1p08V_125C
corner_name_fast := fast_1p32V_m40C
signed_layout = $(shell cmp -s $(SIGNOFF_$(1))/layout/final.def $(layout_dir_$(1))/final.def && echo yes)
flat_netlist = $(if $(call signed_layout,$(1)),$(SIGNOFF_$(1))/layout/final.v,$(layout_dir_$(1))/final.v)
flat_spef = $(if $(call signed_layout,$(1)),$(SIGNOFF_$(1))/parasitics/$(corner_name_$(2)).spef,$(layout_dir_$(1))/final.spef)
flat_env = OUT=$(BUILD)/flat PARTITION=$(BUILD)/search TOP_NETLIST=$(call flat_netlist,$(1)) PARTITION_NETLIST=$(call flat_netlist,search) \
  TOP_PARASITICS="slow $(call flat_spef,$(1),slow) fast $(call flat_spef,$(1),fast)" \
  PARTITION_PARASITICS="slow $(call flat_spef,search,slow) fast $(call flat_spef,search,fast)"

flat-timing: $(BUILD)/acq/final.odb $(BUILD)/search/final.odb
	mkdir -p $(BUILD)/flat
	$(call flat_env,acq) $(FLAT_TIMING) scripts/flat_timing.tcl 2>&1 | tee $(BUILD)/flat/flat_timing.log

# The same run must fail with one partition's parasitics four times too heavy.
flat-timing-bad: $(BUILD)/acq/final.odb $(BUILD)/search/final.odb
	mkdir -p $(BUILD)/flat/bad
	$(foreach corner,slow fast,tclsh tests/cases/partition_parasitics_heavy.tcl $(call flat_spef,search,$(corner)) \
	  $(BUILD)/flat/bad/search_$(corner).spef &&) true
	if $(call flat_env,acq) OUT=$(BUILD)/flat/bad PARASITICS_u_search_2="slow $(BUILD)/flat/bad/search_slow.spef fast $(BUILD)/flat/bad/search_fast.spef" \
	  $(FLAT_TIMING) scripts/flat_timing.tcl > $(BUILD)/flat/bad/flat_timing.log 2>&1; then \
	  echo "flat timing passed a partition with wrong parasitics"; exit 1; fi
	grep '^FAIL flat timing: .* slack -' $(BUILD)/flat/bad/flat_timing.log

clock-tree: $(BUILD)/acq/final.odb $(BUILD)/search/final.odb
	mkdir -p $(BUILD)/flat
	$(call flat_env,acq) $(FLAT_TIMING) scripts/clock_tree.tcl 2>&1 | tee $(BUILD)/flat/clock_tree.log

# The same measure must fail when one partition's clock tap is a delay cell.
clock-tree-bad: $(BUILD)/acq/final.odb $(BUILD)/search/final.odb
	mkdir -p $(BUILD)/flat/bad
	tclsh tests/cases/clock_tap_delayed.tcl $(call flat_netlist,acq) $(BUILD)/flat/bad/acq_tap_delayed.v u_search_2
	if $(call flat_env,acq) OUT=$(BUILD)/flat/bad TOP_NETLIST=$(BUILD)/flat/bad/acq_tap_delayed.v \
	  $(FLAT_TIMING) scripts/clock_tree.tcl > $(BUILD)/flat/bad/clock_tree.log 2>&1; then \
	  echo "the clock tree check passed a delayed partition tap"; exit 1; fi
	grep '^FAIL clock tree: .*taps skew' $(BUILD)/flat/bad/clock_tree.log

.PHONY: flat-timing flat-timing-bad clock-tree clock-tree-bad

# Strict antenna check
# The kit's deck takes a gate as protected once any metal joins it to a
# driver, which hides long wires into the partitions' pins. This copy of the
# deck, made at run time, counts only diodes as protection. It reads the top's
# merged GDS, so the partitions are checked inside it as placed.
kit_decks = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
strict_antenna_sed = -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(kit_decks)'|"
strict_antenna = klayout -b -r $(BUILD)/antenna/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
  -rd report=$(abspath $(BUILD)/antenna/$(3).lyrdb) 2>&1 | tee $(BUILD)/antenna/$(3).log > /dev/null

$(BUILD)/antenna/strict.drc: $(kit_decks)/antenna.drc
	mkdir -p $(@D)
	sed $(strict_antenna_sed) $< > $@
	grep -q '"d" => diode' $@

antenna-strict: $(BUILD)/antenna/strict.drc $(BUILD)/acq/final.gds
	$(call strict_antenna,$(BUILD)/acq/final.gds,acq,acq)
	$(PYTHON_EXE) scripts/antenna_report.py $(BUILD)/antenna/acq.lyrdb

# The same check must fail on the partition with its antenna diodes taken out.
antenna-strict-bad: $(BUILD)/antenna/strict.drc $(BUILD)/search/final.gds
	$(PYTHON_EXE) tests/cases/antenna_diodes_removed.py $(BUILD)/search/final.gds $(BUILD)/antenna/search_bad.gds search
	$(call strict_antenna,$(BUILD)/antenna/search_bad.gds,search,search_bad)
	if $(PYTHON_EXE) scripts/antenna_report.py $(BUILD)/antenna/search_bad.lyrdb; then \
	  echo "the strict antenna check passed a partition without diodes"; exit 1; fi

.PHONY: antenna-strict antenna-strict-bad

# SRAMs against each other
# Sign-off's deck checks keep the kit's SRAMs as black boxes, so two SRAMs that abut are
# never judged against each other. The seam check runs the kit's deck on a window round
# each SRAM as placed, at both levels, and fails on any marker that the bare SRAM does not
# give and the window's edge does not cut. The bare SRAMs' runs are kept while the kit's
# layouts and deck are unchanged.
kit_drc = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
sram_seams = $(PYTHON_EXE) scripts/sram_seams.py --kit $(kit_srams) --deck $(kit_drc) --bare $(BUILD)/sram_seams/bare \
  --out $(BUILD)/sram_seams/$(1) $(2)

sram-seams: $(BUILD)/search/final.gds $(BUILD)/acq/final.gds
	mkdir -p $(BUILD)/sram_seams
	$(call sram_seams,placed,search=$(BUILD)/search/final.gds acq=$(BUILD)/acq/final.gds) 2>&1 \
	  | tee $(BUILD)/sram_seams/placed.log

# The same check must fail on the partition with one SRAM moved onto its neighbour.
sram-seams-bad: $(BUILD)/search/final.gds
	mkdir -p $(BUILD)/sram_seams
	$(PYTHON_EXE) tests/cases/sram_abutted.py $(BUILD)/search/final.gds $(BUILD)/sram_seams/abutted.gds search
	if $(call sram_seams,abutted,search=$(BUILD)/sram_seams/abutted.gds) > $(BUILD)/sram_seams/abutted.log 2>&1; then \
	  echo "the seam check passed abutted SRAMs"; exit 1; fi
	grep '^search faults by rule: .*M1\.b' $(BUILD)/sram_seams/abutted.log
	tail -1 $(BUILD)/sram_seams/abutted.log | grep '^FAIL sram seams'

.PHONY: sram-seams sram-seams-bad
