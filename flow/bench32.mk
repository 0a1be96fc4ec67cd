# Release 3.2 bench: the 3.1 bench with the table-write tests of eco/ applied

# The copy is redone when the content of tb/ or of either patch changes
REL32_TB_PATCHES := $(REL31_TB_PATCH) eco/table_write_tb.patch
REL32_TB_DIR := build/tb_3_2
TB_3_2_INPUTS = $(REL31_TB_FILES) $(REL32_TB_PATCHES)

.PHONY: tb-3-2
tb-3-2: $(REL32_TB_DIR)/patched

$(REL32_TB_DIR)/patched: $(STAMPS)/tb_3_2.sha
	rm -rf $(REL32_TB_DIR) && mkdir -p $(REL32_TB_DIR)
	cp $(REL31_TB_FILES) $(REL32_TB_DIR)
	for patch in $(REL32_TB_PATCHES); do patch -d $(REL32_TB_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The table-write tests in Verilator at both pool sizes
MEND_TESTS := write_reset write_order write_hitless
MEND_MEMBERS := 16 12
MEND_BENCH_BUILD ?= build/tb_mend_work

.PHONY: bench-mend bench-mend-unmended
bench-mend: $(REL32_TB_DIR)/patched $(REL32_RTL_DIR)/patched
	status=0; \
	for members in $(MEND_MEMBERS); do \
	    BENCH_BUILD=$(MEND_BENCH_BUILD)/mended_$$members $(REL32_TB_DIR)/run_bench.sh --verilator --release 3.2 \
	        --members $$members $(MEND_TESTS) || status=1; \
	done; \
	exit $$status

# The same tests on the 3.1 RTL, which has both faults. Every run must fail there, and its log must show the fault.
bench-mend-unmended: $(REL32_TB_DIR)/patched $(REL31_RTL_DIR)/patched
	status=0; \
	for members in $(MEND_MEMBERS); do \
	    work=$(MEND_BENCH_BUILD)/unmended_$$members; \
	    BENCH_BUILD=$$work $(REL32_TB_DIR)/run_bench.sh --verilator --release 3.1 --members $$members $(MEND_TESTS); \
	    for test in $(MEND_TESTS); do \
	        log=$$work/logs/verilator.test=$$test,release=3.1.log; \
	        case $$test in \
	            write_reset) faults='FAIL: VIP write lost/FAIL: CONFIG write lost' ;; \
	            write_order) faults='FAIL: [A-Za-z]* then [A-Za-z]* write' ;; \
	            *) faults='FAIL: [0-9]* heads' ;; \
	        esac; \
	        verdict=$$(awk -v name="test=$$test,release=3.1" '$$2 == name { print $$3 }' $$work/logs/results.txt); \
	        missing=$$(echo "$$faults" | tr / '\n' | while read -r fault; do grep -q "$$fault" $$log || echo "$$fault"; done); \
	        if [ "$$verdict" != FAIL ]; then \
	            echo "bench-mend-unmended: $$test gave '$$verdict' on the unmended RTL with MEMBERS $$members"; status=1; \
	        elif [ -n "$$missing" ]; then \
	            echo "bench-mend-unmended: $$test failed with MEMBERS $$members, but its log lacks '$$missing'"; status=1; \
	        else \
	            echo "bench-mend-unmended: $$test fails on the unmended RTL with MEMBERS $$members, as it must"; \
	        fi; \
	    done; \
	done; \
	exit $$status
