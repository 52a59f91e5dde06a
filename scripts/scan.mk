SCAN_DIR ?= build/own/scan
SCAN_NETLIST ?= $(or $(FLOW_DIR),build/flow)/final.v
SCAN_CHAINS ?= $(or $(FLOW_DIR),build/flow)/scan_chains.txt

.PHONY: scan-sim scan-sim-bad

scan-sim:
	@mkdir -p $(SCAN_DIR); \
	scripts/scan_shift_sim.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_DIR) \
	  > $(SCAN_DIR)/report.txt 2>&1; status=$$?; \
	cat $(SCAN_DIR)/report.txt; exit $$status

# the simulation must fail on chain 2, whose file lists two flops swapped, and on chain 7, where one flop is bypassed
scan-sim-bad:
	@mkdir -p $(SCAN_DIR)_bad; \
	python3 tests/cases/scan_faults.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_DIR)_bad || exit 1; \
	scripts/scan_shift_sim.sh --netlist $(SCAN_DIR)_bad/netlist.v --chains $(SCAN_DIR)_bad/scan_chains.txt \
	  --out $(SCAN_DIR)_bad > $(SCAN_DIR)_bad/report.txt 2>&1; status=$$?; \
	cat $(SCAN_DIR)_bad/report.txt; \
	failed=$$(awk '$$1 ~ /^[0-9]+$$/ && $$NF == "FAIL" {printf "%s ", $$1}' $(SCAN_DIR)_bad/report.txt); \
	if [ $$status -eq 0 ] || [ "$$failed" != "2 7 " ]; then \
	  echo "FAIL scan-sim-bad: exit status $$status, failing chains '$$failed', expected chains 2 and 7"; exit 1; \
	fi; \
	echo "PASS scan-sim-bad: the planted faults in chains 2 and 7 were found"
