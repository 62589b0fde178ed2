# Scan test protocol for the chip's test flow

HANDOFF_DIR = $(BUILD_DIR)/handoff
STIL = $(HANDOFF_DIR)/raq.stil
STIL_SPEF = $(BUILD_DIR)/views/raq.spef

.PHONY: stil stil-check stil-check-bad

stil: $(STIL) $(HANDOFF_DIR)/scan_chains.txt

# Measure the group edges at the flip-flops on the extracted wires, one corner a session
$(HANDOFF_DIR)/shift_edges_%.log: $(FINAL_ODB) $(STIL_SPEF) scripts/shift_edges.tcl constraints/shift.sdc
	@mkdir -p $(HANDOFF_DIR)
	EDGES_DB=$(FINAL_ODB) EDGES_CORNER=$* EDGES_SPEF=$(STIL_SPEF) \
		$(OPENROAD) $(PROJECT_DIR)/scripts/shift_edges.tcl > $@.new 2>&1; status=$$?; \
		grep -v '^\[' $@.new | tail -25; test $$status -eq 0 && mv $@.new $@

# Write the protocol from the routed chains and both corners' edges
$(STIL): $(FINAL_ODB) $(HANDOFF_DIR)/shift_edges_SS.log $(HANDOFF_DIR)/shift_edges_FF.log \
		scripts/write_stil.tcl scripts/scan_trace.tcl scripts/stil_read.tcl
	@mkdir -p $(LOGS)
	STIL_DB=$(FINAL_ODB) STIL_EDGES="$(HANDOFF_DIR)/shift_edges_SS.log $(HANDOFF_DIR)/shift_edges_FF.log" \
		STIL_OUT=$@ $(OPENROAD) $(PROJECT_DIR)/scripts/write_stil.tcl 2>&1 | tee $(LOGS)/write_stil.log; \
		test $${PIPESTATUS[0]} -eq 0

# Hand over the flow's chain listing beside it
$(HANDOFF_DIR)/scan_chains.txt: $(SCAN_CHAINS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Shift the released netlist through the protocol's chains
stil-check: $(STIL)
	@mkdir -p $(LOGS)
	NUM_CORES=$(NUM_CORES) $(PROJECT_DIR)/scripts/scan_shift_sim.sh --db $(FINAL_ODB) --stil $(STIL) \
		--work $(BUILD_DIR)/stil_check 2>&1 | tee $(LOGS)/stil_check.log; test $${PIPESTATUS[0]} -eq 0

# Make one broken copy of the protocol and shift through it, expecting an exit status
define stil_bad
	tclsh $(PROJECT_DIR)/tests/cases/stil_bad.tcl $(1) $(STIL) $(BUILD_DIR)/stil_bad/$(1).stil
	NUM_CORES=$(NUM_CORES) $(PROJECT_DIR)/scripts/scan_shift_sim.sh --db $(FINAL_ODB) \
		--stil $(BUILD_DIR)/stil_bad/$(1).stil --work $(BUILD_DIR)/stil_bad/work 2>&1 \
		| tee $(LOGS)/stil_check_$(1).log; test $${PIPESTATUS[0]} -eq $(2)
endef

# Show that the simulation rejects a protocol with two cells of chain 9 swapped and one with chain 3's
# inversion flipped, and that the reader stops on one without its scan structures
stil-check-bad: $(STIL)
	@mkdir -p $(LOGS) $(BUILD_DIR)/stil_bad
	$(call stil_bad,swap,1)
	grep -q '^scan-shift: FAIL chain 9 differs from the protocol at position 10:' $(LOGS)/stil_check_swap.log
	grep -q '^SCAN-SHIFT FAIL protocol chain 9: cell 1[01] ' $(LOGS)/stil_check_swap.log
	test $$(grep -c '^scan-shift: protocol chain *[0-9]* holds' $(LOGS)/stil_check_swap.log) -eq 15
	$(call stil_bad,inversion,1)
	grep -q '^SCAN-SHIFT FAIL chain 3: ' $(LOGS)/stil_check_inversion.log
	test $$(grep -c '^scan-shift: chain *[0-9]* passes' $(LOGS)/stil_check_inversion.log) -eq 15
	$(call stil_bad,truncate,2)
	grep -q '^scan-shift: ERROR protocol .*: no ScanStructures block' $(LOGS)/stil_check_truncate.log
	@echo "stil-check-bad: the simulation rejected all three broken protocols as expected"
