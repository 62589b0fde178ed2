# Project checks beside sign-off

.PHONY: four-state four-state-bad ring-roots-sim ring-roots-sim-bad check-targets check-targets-bad check-slvt check-slvt-bad

TARGETS_ODB = $(BUILD_DIR)/3_1_scan.odb

# Simulate the RTL in four states and require known control outputs after reset
four-state:
	@mkdir -p $(LOGS)
	$(PROJECT_DIR)/scripts/four_state.sh 2>&1 | tee $(LOGS)/four_state.log; test $${PIPESTATUS[0]} -eq 0

# Show that the simulation catches a lost reset: it must exit 1 and name ren_ready
four-state-bad:
	@mkdir -p $(LOGS)
	$(PROJECT_DIR)/scripts/four_state.sh --patch $(PROJECT_DIR)/tests/cases/four_state_bad.patch 2>&1 \
		| tee $(LOGS)/four_state_bad.log; test $${PIPESTATUS[0]} -eq 1
	grep -q '^FOUR-STATE FAIL ren_ready is unknown' $(LOGS)/four_state_bad.log
	@echo "four-state-bad: the simulation rejected the broken copy as expected"

# Simulate both trees' group roots from power-up and require every root to pass its clock
ring-roots-sim:
	@mkdir -p $(LOGS)
	$(PROJECT_DIR)/scripts/ring_roots_sim.sh 2>&1 | tee $(LOGS)/ring_roots_sim.log; test $${PIPESTATUS[0]} -eq 0

# Show that the simulation catches a switch whose delayed branch passes outside test mode: it must exit 1
ring-roots-sim-bad:
	@mkdir -p $(LOGS)
	$(PROJECT_DIR)/scripts/ring_roots_sim.sh --switch $(PROJECT_DIR)/tests/cases/ring_roots_unqualified_switch.sv 2>&1 \
		| tee $(LOGS)/ring_roots_sim_bad.log; test $${PIPESTATUS[0]} -eq 1
	grep -q '^RING-ROOTS FAIL func, clk parked high, both latches up at 1: ring root 1 took 0 rising edges' \
		$(LOGS)/ring_roots_sim_bad.log
	@echo "ring-roots-sim-bad: the simulation rejected the unqualified switch as expected"

# Hold the scan-swapped floorplan to the starting utilization target
check-targets: $(TARGETS_ODB)
	@mkdir -p $(LOGS)
	TARGETS_DB=$(TARGETS_ODB) TARGETS_ITEMS=starting_utilization $(OPENROAD) $(PROJECT_DIR)/scripts/check_targets.tcl 2>&1 \
		| tee $(LOGS)/check_targets.log; test $${PIPESTATUS[0]} -eq 0

# Hold the delivered layout to the SLVT share, after every repair that swaps threshold voltages
SLVT_ODB = $(FINAL_ODB)

check-slvt: $(SLVT_ODB)
	@mkdir -p $(LOGS)
	TARGETS_DB=$(SLVT_ODB) TARGETS_ITEMS=slvt_share $(OPENROAD) $(PROJECT_DIR)/scripts/check_targets.tcl 2>&1 \
		| tee $(LOGS)/check_slvt.log; test $${PIPESTATUS[0]} -eq 0

# Show that the SLVT check alone rejects the case with too many SLVT cells
check-slvt-bad:
	@mkdir -p $(LOGS)
	TARGETS_DB=$(PROJECT_DIR)/tests/cases/bad_targets.def TARGETS_ITEMS=slvt_share $(OPENROAD) \
		$(PROJECT_DIR)/scripts/check_targets.tcl 2>&1 | tee $(LOGS)/check_slvt_bad.log; test $${PIPESTATUS[0]} -eq 1
	grep -q '^FAIL slvt_share' $(LOGS)/check_slvt_bad.log
	@echo "check-slvt-bad: the check rejected the broken case as expected"

# Show that the check rejects a case with too little fill
check-targets-bad:
	@mkdir -p $(LOGS)
	TARGETS_DB=$(PROJECT_DIR)/tests/cases/bad_targets.def TARGETS_ITEMS=starting_utilization $(OPENROAD) \
		$(PROJECT_DIR)/scripts/check_targets.tcl 2>&1 | tee $(LOGS)/check_targets_bad.log; test $${PIPESTATUS[0]} -eq 1
	grep -q '^FAIL starting_utilization' $(LOGS)/check_targets_bad.log
	@echo "check-targets-bad: the check rejected the broken case as expected"

# IR feed points, shift-mode IR drop and hold-buffer area

.PHONY: bump-sources ir-shift ir-shift-bad hold-buffers hold-buffers-bad

BUMP_ODB = $(FLOORPLAN_ODB)
BUMP_FILE = $(PROJECT_DIR)/signoff/raq.bumps.toml
IR_SHIFT_ODB = $(PLACE_ODB)
HOLD_ODB = $(CTS_ODB)

# Write sign-off's feed points from the grid's M9 straps under the worst bump alignment
bump-sources: $(BUMP_ODB)
	@mkdir -p $(LOGS)
	BUMP_DB=$(BUMP_ODB) BUMP_OUT=$(BUMP_FILE) $(OPENROAD) $(PROJECT_DIR)/scripts/bump_sources.tcl 2>&1 \
		| tee $(LOGS)/bump_sources.log; test $${PIPESTATUS[0]} -eq 0

# Hold each rail's static drop at full shift activity to 3%, fed at the same points as sign-off
ir-shift: $(IR_SHIFT_ODB)
	@mkdir -p $(LOGS)
	IR_DB=$(IR_SHIFT_ODB) IR_SOURCES=$(BUMP_FILE) IR_REPORTS=$(BUILD_DIR)/reports/ir_shift \
		$(OPENROAD) $(PROJECT_DIR)/scripts/ir_shift.tcl 2>&1 | tee $(LOGS)/ir_shift.log; test $${PIPESTATUS[0]} -eq 0

# Show that the check rejects a grid fed from one bump a rail at the west end
ir-shift-bad: $(IR_SHIFT_ODB)
	@mkdir -p $(LOGS)
	IR_DB=$(IR_SHIFT_ODB) IR_SOURCES=$(PROJECT_DIR)/tests/cases/ir_shift_one_bump.toml \
		IR_REPORTS=$(BUILD_DIR)/reports/ir_shift_bad $(OPENROAD) $(PROJECT_DIR)/scripts/ir_shift.tcl 2>&1 \
		| tee $(LOGS)/ir_shift_bad.log; test $${PIPESTATUS[0]} -eq 1
	! grep -q '^FAIL input' $(LOGS)/ir_shift_bad.log
	grep -q '^FAIL ir_drop_VDD' $(LOGS)/ir_shift_bad.log
	grep -q '^FAIL ir_drop_VSS' $(LOGS)/ir_shift_bad.log
	@echo "ir-shift-bad: the check rejected the one-bump feed as expected"

# Hold the buffers that hold repair inserted under 8% of standard cell area
hold-buffers: $(HOLD_ODB)
	@mkdir -p $(LOGS)
	HOLD_DB=$(HOLD_ODB) $(OPENROAD) $(PROJECT_DIR)/scripts/hold_buffers.tcl 2>&1 \
		| tee $(LOGS)/hold_buffers.log; test $${PIPESTATUS[0]} -eq 0

# Show that the check rejects a case whose hold buffers take 10.8% of the cell area
hold-buffers-bad:
	@mkdir -p $(LOGS)
	HOLD_DB=$(PROJECT_DIR)/tests/cases/hold_buffers_bad.def $(OPENROAD) $(PROJECT_DIR)/scripts/hold_buffers.tcl 2>&1 \
		| tee $(LOGS)/hold_buffers_bad.log; test $${PIPESTATUS[0]} -eq 1
	grep -q '^FAIL hold_buffer_area' $(LOGS)/hold_buffers_bad.log
	@echo "hold-buffers-bad: the check rejected the case as expected"

# Scan shift simulation and shift-edge spacing

.PHONY: scan-shift-sim scan-shift-sim-bad shift-edges shift-edges-bad

SCAN_SHIFT_ODB = $(CTS_ODB)
SCAN_CHAINS = $(BUILD_DIR)/reports/scan_chains.txt
SHIFT_EDGES_ODB = $(CTS_ODB)
SHIFT_EDGES_SPEF =

# Flush every chain of the netlist, and read every chain cell and count the group roots' edges across changes of
# scan_en in its window
scan-shift-sim: $(SCAN_SHIFT_ODB)
	@mkdir -p $(LOGS)
	NUM_CORES=$(NUM_CORES) $(PROJECT_DIR)/scripts/scan_shift_sim.sh --db $(SCAN_SHIFT_ODB) --listing $(SCAN_CHAINS) \
		--work $(BUILD_DIR)/scan_shift 2>&1 | tee $(LOGS)/scan_shift_sim.log; test $${PIPESTATUS[0]} -eq 0

# Show that the simulation catches a flip-flop that captures instead of shifting, on chain 5 alone, that the
# comparison with the chain listing catches two flip-flops of chain 9 that trade places, and that the cell reads
# catch scan_en falling before the last group's edge at all three points and both corners, where every root
# still sees one edge a period
scan-shift-sim-bad: $(SCAN_SHIFT_ODB)
	@mkdir -p $(LOGS)
	NUM_CORES=$(NUM_CORES) $(PROJECT_DIR)/scripts/scan_shift_sim.sh --db $(SCAN_SHIFT_ODB) \
		--hook $(PROJECT_DIR)/tests/cases/scan_shift_bad.tcl --work $(BUILD_DIR)/scan_shift_bad 2>&1 \
		| tee $(LOGS)/scan_shift_sim_bad.log; test $${PIPESTATUS[0]} -eq 1
	grep -q '^SCAN-SHIFT FAIL chain 5: ' $(LOGS)/scan_shift_sim_bad.log
	test $$(grep -c '^scan-shift: chain *[0-9]* passes' $(LOGS)/scan_shift_sim_bad.log) -eq 15
	NUM_CORES=$(NUM_CORES) $(PROJECT_DIR)/scripts/scan_shift_sim.sh --db $(SCAN_SHIFT_ODB) --listing $(SCAN_CHAINS) \
		--hook $(PROJECT_DIR)/tests/cases/scan_shift_swap.tcl --work $(BUILD_DIR)/scan_shift_bad 2>&1 \
		| tee $(LOGS)/scan_shift_sim_swap.log; test $${PIPESTATUS[0]} -eq 1
	grep -q '^scan-shift: FAIL chain 9 differs from the listing at position 10:' $(LOGS)/scan_shift_sim_swap.log
	grep -q '^scan-shift: 15 of 16 chains agree with the listing' $(LOGS)/scan_shift_sim_swap.log
	NUM_CORES=$(NUM_CORES) $(PROJECT_DIR)/scripts/scan_shift_sim.sh --db $(SCAN_SHIFT_ODB) \
		--changes $(PROJECT_DIR)/tests/cases/scan_shift_early_enable.txt --work $(BUILD_DIR)/scan_shift_bad 2>&1 \
		| tee $(LOGS)/scan_shift_sim_early.log; test $${PIPESTATUS[0]} -eq 1
	test $$(grep -c '^SCAN-SHIFT FAIL \(SS\|FF\), scan_en changed .* missed their last shift' $(LOGS)/scan_shift_sim_early.log) -eq 6
	grep -q '^SCAN-SHIFT FAIL SS, scan_en changed between the edges of groups 2 and 3 .* of group 3 missed' \
		$(LOGS)/scan_shift_sim_early.log
	test $$(grep -c '^scan-shift: \(SS\|FF\), scan_en changed .* one edge a period at every root$$' $(LOGS)/scan_shift_sim_early.log) -eq 6
	@echo "scan-shift-sim-bad: the simulation and the listing comparison rejected all three broken cases as expected"

# Hold adjacent groups' shift edges 400 ps apart at the flip-flops, one corner a session
shift-edges: $(SHIFT_EDGES_ODB)
	@mkdir -p $(LOGS)
	status=0; for corner in SS FF; do \
		EDGES_DB=$(SHIFT_EDGES_ODB) EDGES_CORNER=$$corner EDGES_SPEF=$(SHIFT_EDGES_SPEF) \
			$(OPENROAD) $(PROJECT_DIR)/scripts/shift_edges.tcl 2>&1 | tee $(LOGS)/shift_edges_$$corner.log; \
		test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status

# Show that the check rejects group 2 moved onto tap 1 of its delay line: it must exit 1 on the pair 1 to 2
shift-edges-bad: $(SHIFT_EDGES_ODB)
	@mkdir -p $(LOGS)
	EDGES_DB=$(SHIFT_EDGES_ODB) EDGES_CORNER=SS EDGES_SPEF=$(SHIFT_EDGES_SPEF) \
		EDGES_HOOK=$(PROJECT_DIR)/tests/cases/shift_edges_bad.tcl $(OPENROAD) $(PROJECT_DIR)/scripts/shift_edges.tcl 2>&1 \
		| tee $(LOGS)/shift_edges_bad.log; test $${PIPESTATUS[0]} -eq 1
	grep -q '^1 to 2 .* FAIL$$' $(LOGS)/shift_edges_bad.log
	grep -q '^FAIL shift_edges SS' $(LOGS)/shift_edges_bad.log
	@echo "shift-edges-bad: the check rejected the miswired delay line as expected"
