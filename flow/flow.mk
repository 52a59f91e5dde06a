FLOW_DIR ?= build/flow
FLOW_THREADS ?= 8
GRT_REPAIR ?= 1
# the routed database that the filler and final stages start from: eco_vt (the repaired and routed
# database after its VT swaps, run 20), eco (repaired and routed again, without the swaps) or route
# (the detailed route as it came out, with no repair on routed parasitics)
FINISH_FROM ?= eco_vt
# the routed repair clocks gated branches later where their launched paths allow (flow/useful_skew.tcl);
# runs 17 to 19 ran with it, and ECO_USEFUL_SKEW=0 leaves every branch on the tree as built
ECO_USEFUL_SKEW ?= 1
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*_pkg.sv rtl/*.sv | awk '!seen[$$0]++')
FLOW_TIME = /usr/bin/time -f "%e s, %M kB"

export FLOW_DIR FLOW_THREADS GRT_REPAIR FINISH_FROM ECO_USEFUL_SKEW
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR = /tmp

OPENROAD = openroad -exit -no_init -threads $(FLOW_THREADS)
# Detailed routing and the routed ECO run with jemalloc. With glibc's allocator the router held 43 GB
# at 80% of its first pass on this design, and kept what it had freed between batches (run 11 of the runs
# table); with jemalloc the same pass returned to 5 to 10 GB between batches and peaked at 41.8 GB, at the
# same pace and with the same violation count at each step. The library is Debian's libjemalloc2; a
# missing library stops the stage.
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
FLOW_COMMON = flow/setup.tcl flow/checks.tcl
FLOW_TIMING = constraints/func.sdc flow/design_setup.tcl
FLOW_REPORT = flow/timing_report.tcl

.PHONY: synth scan floorplan pdn global_place resize detail_place place stitch cts global_route grt_repair detail_route route eco eco_grt eco_route eco_vt finish gds handoff handoff_bad floorcheck floorcheck_bad flowcheck_bad eco_vt_bad

synth: $(FLOW_DIR)/synth.v
scan: $(FLOW_DIR)/scan.odb
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
global_place: $(FLOW_DIR)/global_place.odb
resize: $(FLOW_DIR)/resize.odb
detail_place place: $(FLOW_DIR)/place.odb
stitch: $(FLOW_DIR)/stitch.odb
cts: $(FLOW_DIR)/cts.odb
global_route: $(FLOW_DIR)/global_route.odb
grt_repair: $(FLOW_DIR)/grt_repair.odb
detail_route route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco_placed.odb
eco_grt: $(FLOW_DIR)/eco_grt.odb
eco_route: $(FLOW_DIR)/eco.odb
eco_vt: $(FLOW_DIR)/eco_vt.odb
finish: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
handoff: $(FLOW_DIR)/handoff_check.txt

# each stage depends on a digest of its inputs, rewritten only when their content changes,
# so a fresh checkout with new file dates does not rebuild what is already there
define flow_digest
$(FLOW_DIR)/$(1).md5: $(2) FORCE
	@mkdir -p $(FLOW_DIR)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call flow_digest,synth,$(FLOW_RTL) flow/synth.tcl))
$(eval $(call flow_digest,scan,$(FLOW_DIR)/synth.v $(FLOW_DIR)/synchronizers.txt flow/scan.tcl $(FLOW_COMMON)))
$(eval $(call flow_digest,floorplan,$(FLOW_DIR)/scan.odb flow/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call flow_digest,pdn,$(FLOW_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call flow_digest,global_place,$(FLOW_DIR)/pdn.odb flow/global_place.tcl $(FLOW_COMMON) $(FLOW_TIMING)))
$(eval $(call flow_digest,resize,$(FLOW_DIR)/global_place.odb flow/resize.tcl $(FLOW_COMMON) $(FLOW_TIMING)))
$(eval $(call flow_digest,detail_place,$(FLOW_DIR)/resize.odb flow/detail_place.tcl $(FLOW_COMMON) $(FLOW_TIMING) $(FLOW_REPORT)))
$(eval $(call flow_digest,stitch,$(FLOW_DIR)/place.odb flow/stitch.tcl $(FLOW_COMMON)))
$(eval $(call flow_digest,cts,$(FLOW_DIR)/stitch.odb flow/cts.tcl $(FLOW_COMMON) $(FLOW_TIMING) $(FLOW_REPORT)))
$(eval $(call flow_digest,global_route,$(FLOW_DIR)/cts.odb flow/global_route.tcl $(FLOW_COMMON) $(FLOW_TIMING) $(FLOW_REPORT)))
$(eval $(call flow_digest,grt_repair,$(FLOW_DIR)/global_route.odb flow/eco_grt.tcl flow/eco_procs.tcl flow/clock_slew.tcl flow/useful_skew.tcl $(FLOW_COMMON) $(FLOW_TIMING) $(FLOW_REPORT)))
$(eval $(call flow_digest,detail_route,$(FLOW_DIR)/grt_repair.odb flow/detail_route.tcl $(FLOW_COMMON) $(FLOW_TIMING)))
$(eval $(call flow_digest,eco,$(FLOW_DIR)/route.odb flow/eco.tcl flow/eco_procs.tcl flow/useful_skew.tcl flow/clock_slew.tcl $(FLOW_COMMON) $(FLOW_TIMING) $(FLOW_REPORT)))
$(eval $(call flow_digest,eco_grt,$(FLOW_DIR)/eco_placed.odb flow/eco_grt.tcl flow/eco_procs.tcl flow/clock_slew.tcl $(FLOW_COMMON) $(FLOW_TIMING) $(FLOW_REPORT)))
$(eval $(call flow_digest,eco_route,$(FLOW_DIR)/eco_grt.odb flow/eco_route.tcl $(FLOW_COMMON) $(FLOW_TIMING) $(FLOW_REPORT)))
$(eval $(call flow_digest,eco_vt,$(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.spef flow/eco_vt.tcl flow/eco_vt_apply.tcl $(FLOW_COMMON) $(FLOW_TIMING) $(FLOW_REPORT)))
$(eval $(call flow_digest,finish,$(FLOW_DIR)/$(FINISH_FROM).odb flow/finish.tcl $(FLOW_COMMON) $(FLOW_TIMING) $(FLOW_REPORT)))
$(eval $(call flow_digest,gds,$(FLOW_DIR)/final.def flow/gds.py))

# HANDOFF_PARASITICS=placement lets the hand-off run on a placed database for a trial, with wires
# estimated from placement; the views handed off need the extracted final.spef
HANDOFF_PARASITICS ?= extracted
HANDOFF_SPEF = $(if $(filter extracted,$(HANDOFF_PARASITICS)),$(FLOW_DIR)/final.spef)
$(eval $(call flow_digest,handoff,$(FLOW_DIR)/final.odb $(HANDOFF_SPEF) $(FLOW_DIR)/final.gds flow/handoff.tcl flow/handoff_model.tcl scripts/handoff_check.tcl $(FLOW_COMMON) $(FLOW_TIMING)))

$(FLOW_DIR)/synth.v $(FLOW_DIR)/synchronizers.txt &: $(FLOW_DIR)/synth.md5
	RTL_FILES="$(FLOW_RTL)" $(FLOW_TIME) -o $(FLOW_DIR)/synth.time \
	  yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.md5
	$(FLOW_TIME) -o $(FLOW_DIR)/$*.time $(OPENROAD) -log $(FLOW_DIR)/$*.log flow/$*.tcl

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/detail_place.md5
	$(FLOW_TIME) -o $(FLOW_DIR)/detail_place.time $(OPENROAD) -log $(FLOW_DIR)/detail_place.log flow/detail_place.tcl

# the clock-leaf split and repair on a new global route of every net, before the detailed route, by
# the script of the routed repair's second pass
$(FLOW_DIR)/grt_repair.odb: $(FLOW_DIR)/grt_repair.md5
	GRT_STAGE=grt_repair $(FLOW_TIME) -o $(FLOW_DIR)/grt_repair.time $(OPENROAD) -log $(FLOW_DIR)/grt_repair.log flow/eco_grt.tcl

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/detail_route.md5
	test -f $(JEMALLOC)
	LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=background_thread:true $(FLOW_TIME) -o $(FLOW_DIR)/detail_route.time \
	  $(OPENROAD) -log $(FLOW_DIR)/detail_route.log flow/detail_route.tcl

$(FLOW_DIR)/eco_placed.odb: $(FLOW_DIR)/eco.md5
	$(FLOW_TIME) -o $(FLOW_DIR)/eco.time $(OPENROAD) -log $(FLOW_DIR)/eco.log flow/eco.tcl

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco_route.md5
	test -f $(JEMALLOC)
	LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=background_thread:true $(FLOW_TIME) -o $(FLOW_DIR)/eco_route.time \
	  $(OPENROAD) -log $(FLOW_DIR)/eco_route.log flow/eco_route.tcl

# the VT swaps are chosen in one session and applied to a fresh copy of the routed database in another
$(FLOW_DIR)/eco_vt.odb: $(FLOW_DIR)/eco_vt.md5
	$(FLOW_TIME) -o $(FLOW_DIR)/eco_vt.time $(OPENROAD) -log $(FLOW_DIR)/eco_vt.log flow/eco_vt.tcl
	$(FLOW_TIME) -o $(FLOW_DIR)/eco_vt_apply.time $(OPENROAD) -log $(FLOW_DIR)/eco_vt_apply.log flow/eco_vt_apply.tcl

# the routed database's extraction comes with it
$(FLOW_DIR)/eco.spef: $(FLOW_DIR)/eco.odb ;

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/finish.md5
	$(FLOW_TIME) -o $(FLOW_DIR)/finish.time $(OPENROAD) -log $(FLOW_DIR)/finish.log flow/finish.tcl

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.md5
	$(FLOW_TIME) -o $(FLOW_DIR)/gds.time $${PYTHON_EXE:-python3} flow/gds.py > $(FLOW_DIR)/gds.log 2>&1

# the extraction of the final database comes with it
$(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb ;

# hand-off views for the hub top, each timing model from a session with only its own corner loaded,
# then the check of every view against the database's ports
$(FLOW_DIR)/handoff_check.txt: $(FLOW_DIR)/handoff.md5
	rm -rf $(FLOW_DIR)/handoff $@
	HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) $(FLOW_TIME) -o $(FLOW_DIR)/handoff.time \
	  $(OPENROAD) -log $(FLOW_DIR)/handoff.log flow/handoff.tcl
	for corner in slow fast; do \
	  HANDOFF_CORNER=$$corner $(FLOW_TIME) -o $(FLOW_DIR)/handoff_$$corner.time \
	    $(OPENROAD) -log $(FLOW_DIR)/handoff_$$corner.log flow/handoff_model.tcl || exit 1; \
	done
	$(FLOW_TIME) -o $(FLOW_DIR)/handoff_check.time $(OPENROAD) -log $(FLOW_DIR)/handoff_check.log scripts/handoff_check.tcl

# floorplan and scan targets held on the placed design
floorcheck: $(FLOW_DIR)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# the same check must fail on a copy with one macro turned the wrong way
floorcheck_bad: $(FLOW_DIR)/place.odb
	BAD_DIR=$(FLOW_DIR)/flipped $(OPENROAD) tests/cases/flip_macro.tcl
	if FLOW_DIR=$(FLOW_DIR)/flipped $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a flipped macro"; exit 1; fi

# the flow's own entry checks must each stop on a planted fault
# the routed VT-swap stage must stop on a planted size-up and on a planted exchange of two input nets
eco_vt_bad: $(FLOW_DIR)/eco.odb
	mkdir -p $(FLOW_DIR)/vt_bad
	ln -sf ../eco.odb ../eco.spef $(FLOW_DIR)/vt_bad/
	for fault in size pins; do \
	  if FLOW_DIR=$(FLOW_DIR)/vt_bad ECO_VT_BAD=$$fault $(OPENROAD) flow/eco_vt.tcl > $(FLOW_DIR)/vt_bad/$$fault.log 2>&1; then \
	    echo "eco_vt passed a planted $$fault fault"; exit 1; fi; \
	  grep -q "changes are not VT swaps of one footprint" $(FLOW_DIR)/vt_bad/$$fault.log || exit 1; \
	  echo "eco_vt stopped on the planted $$fault fault"; \
	done

# the hand-off check must stop on a copy of the views with one planted fault each: the abstract
# without the core_clk pin, the abstract with an obstruction over the keep-out, the SS model given
# as the FF one, a port listed twice in the pin order and empty constraints
handoff_bad: $(FLOW_DIR)/handoff_check.txt
	for fault in lef_pin lef_keepout ff_view pin_twice empty_sdc; do \
	  bad=$(FLOW_DIR)/handoff_bad/$$fault; \
	  rm -rf $$bad && mkdir -p $$bad && ln -s $(abspath $(FLOW_DIR))/handoff/* $$bad/ || exit 1; \
	  case $$fault in \
	    lef_pin) rm $$bad/guava_ulc.lef; \
	      sed '/^  PIN core_clk$$/,/^  END core_clk$$/d' $(FLOW_DIR)/handoff/guava_ulc.lef > $$bad/guava_ulc.lef; \
	      message="guava_ulc.lef lacks 1 port pins";; \
	    lef_keepout) rm $$bad/guava_ulc.lef; \
	      sed 's/^  OBS$$/  OBS\n    LAYER M4 ;\n      RECT  0 0 1000 1000 ;/' $(FLOW_DIR)/handoff/guava_ulc.lef > $$bad/guava_ulc.lef; \
	      message="obstruction over the keep-out";; \
	    ff_view) rm $$bad/guava_ulc_FF.lib; \
	      sed 's/^library (guava_ulc_SS)/library (guava_ulc_FF)/' $(FLOW_DIR)/handoff/guava_ulc_SS.lib > $$bad/guava_ulc_FF.lib; \
	      message="not faster at FF";; \
	    pin_twice) rm $$bad/guava_ulc.pins; \
	      { cat $(FLOW_DIR)/handoff/guava_ulc.pins; tail -1 $(FLOW_DIR)/handoff/guava_ulc.pins; } > $$bad/guava_ulc.pins; \
	      message="listed more than once";; \
	    empty_sdc) rm $$bad/guava_ulc.sdc; touch $$bad/guava_ulc.sdc; \
	      message="guava_ulc.sdc is missing or empty";; \
	  esac; \
	  if HANDOFF_DIR=$$bad $(OPENROAD) scripts/handoff_check.tcl > $$bad.log 2>&1; then \
	    echo "handoff check passed a planted $$fault fault"; exit 1; fi; \
	  grep -q "$$message" $$bad.log || { echo "handoff check stopped on $$fault without: $$message"; exit 1; }; \
	  echo "handoff check stopped on the planted $$fault fault"; \
	done

flowcheck_bad: $(FLOW_DIR)/pdn.odb
	$(OPENROAD) tests/cases/flow_checks_bad.tcl

FORCE:
