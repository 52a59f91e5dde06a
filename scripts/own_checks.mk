OWN_DIR ?= build/own
OWN_ODB ?= $(or $(FLOW_DIR),build/flow)/final.odb
OWN_SPEF_DIR ?= build/signoff/guava_ulc/parasitics
OWN_PARASITICS ?= --spef SS=$(OWN_SPEF_DIR)/SS.spef --spef FF=$(OWN_SPEF_DIR)/FF.spef

# full log in the build folder, the report on the terminal
own_run = (mkdir -p $(OWN_DIR); $(1) > $(OWN_DIR)/$(2).log 2>&1; status=$$?; \
  grep -v '^\[\(INFO\|WARNING\) ' $(OWN_DIR)/$(2).log; exit $$status)

.PHONY: own-checks gray-buses clock-trees slvt-share xprop

gray-buses:
	@$(call own_run,scripts/gray_bus_report.tcl --odb $(OWN_ODB) $(OWN_PARASITICS),gray_buses)

# slew is judged in both modes, so both run before the target fails
clock-trees:
	@$(call own_run,scripts/clock_tree_report.tcl --odb $(OWN_ODB) --mode func $(OWN_PARASITICS),clock_trees_func); functional=$$?; \
	$(call own_run,scripts/clock_tree_report.tcl --odb $(OWN_ODB) --mode shift $(OWN_PARASITICS),clock_trees_shift); scan_shift=$$?; \
	[ $$functional -eq 0 ] && [ $$scan_shift -eq 0 ]

slvt-share:
	@$(call own_run,scripts/slvt_share.tcl --odb $(OWN_ODB),slvt_share)

xprop:
	@$(call own_run,scripts/xprop_sim.sh,xprop)

# every check runs, and the target fails if one did
own-checks:
	@failed=""; \
	for target in xprop slvt-share gray-buses clock-trees; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks:$$failed"; exit 1; fi; \
	echo "PASS own checks"
