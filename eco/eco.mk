# The ECO on the frozen design. Its patch is applied to a copy of the sources, the copy is
# synthesized for the equivalence check, and flow/reset_eco.tcl edits the frozen flow's repaired
# global route. The frozen flow's own stages then route, repair, finish and hand off the result in
# the copy, with the copy's constraints.
ECO_DIR := $(abspath $(BUILD))/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_PATCH := eco/reset_tvalid.patch
ECO_SOURCES := design.json $(shell find rtl tb tests constraints flow scripts model -type f -not -path '*/__pycache__/*' -not -name '*.pyc' | sort)
ECO_MAKE = $(MAKE) -C $(ECO_SRC) -f flow/flow.mk FLOW_DIR=$(ECO_FLOW)

.PHONY: eco-src eco-synth eco-layout eco-bench

eco-src: $(ECO_DIR)/design.json

$(ECO_DIR)/src.md5: $(ECO_SOURCES) $(ECO_PATCH) FORCE
	@mkdir -p $(ECO_DIR)
	@md5sum $(ECO_SOURCES) $(ECO_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy is patched in a folder of its own and synchronized into place by content, so that a
# stage running in the copy keeps its folder and the files that it reads. The sign-off
# configuration of the ECO names the copy's RTL, bench and constraints from the project's root.
$(ECO_DIR)/design.json: $(ECO_DIR)/src.md5
	rm -rf $(ECO_DIR)/src.new
	mkdir -p $(ECO_DIR)/src.new $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_DIR)/src.new/
	cd $(ECO_DIR)/src.new && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/src.new
	python3 -c 'import json, sys; d = json.load(open("design.json")); p = sys.argv[1]; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["flow"]["sdc"] = [p + f for f in d["flow"]["sdc"]]; json.dump(d, sys.stdout, indent=2)' \
	  $(BUILD)/eco/src/ > $@.new
	mv $@.new $@

eco-synth: eco-src
	$(ECO_MAKE) synth

# the layout edit, on the frozen flow's last global route before its detailed route
$(ECO_FLOW)/reset_eco.md5: $(FLOW_DIR)/eco_grt.odb $(ECO_DIR)/design.json FORCE
	@mkdir -p $(ECO_FLOW)
	@md5sum $(FLOW_DIR)/eco_grt.odb $(addprefix $(ECO_SRC)/,flow/reset_eco.tcl flow/eco_procs.tcl \
	  flow/setup.tcl flow/checks.tcl flow/timing_report.tcl flow/design_setup.tcl constraints/func.sdc) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/eco_grt.odb: $(ECO_FLOW)/reset_eco.md5
	cd $(ECO_SRC) && ECO_START=$(abspath $(FLOW_DIR))/eco_grt.odb FLOW_DIR=$(ECO_FLOW) \
	  $(FLOW_TIME) -o $(ECO_FLOW)/reset_eco.time $(OPENROAD) -log $(ECO_FLOW)/reset_eco.log flow/reset_eco.tcl

# -o keeps the copy's make from tracing the edited database back to a flow of its own
eco-layout: $(ECO_FLOW)/eco_grt.odb eco-synth
	$(ECO_MAKE) -o $(ECO_FLOW)/eco_grt.odb handoff

# the ECO's testbench on the patched RTL
eco-bench: eco-src
	BENCH_BUILD=$(ECO_DIR)/tb bash $(ECO_SRC)/tb/run_bench.sh
