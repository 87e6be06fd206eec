CHECKS = build/checks

.PHONY: xcheck xcheck-bad scan-check scan-check-bad scan-check-bad-spare scan-check-bad-eco-spare

# FOUR-STATE RESET CHECK
xcheck:
	XCHECK_SIM='$(XCHECK_SIM)' tests/xcheck/run.sh $(CHECKS)/xcheck

# A counter without its reset must show as an unknown reg_rdata when it is read.
xcheck-bad:
	@mkdir -p $(CHECKS)
	@if XCHECK_SIM='$(XCHECK_SIM)' tests/xcheck/run.sh $(CHECKS)/xcheck_bad \
	    --edit rtl/gfe_counter.sv "/count <= '0;/d" > $(CHECKS)/xcheck_bad.out 2>&1; then \
	  cat $(CHECKS)/xcheck_bad.out; echo "xcheck-bad: a counter without reset passed"; exit 1; \
	fi
	@grep -m3 "unknown reg_rdata" $(CHECKS)/xcheck_bad.out \
	  || { cat $(CHECKS)/xcheck_bad.out; echo "xcheck-bad: no unknown reg_rdata"; exit 1; }
	@grep "^xcheck: [0-9]* samples" $(CHECKS)/xcheck_bad.out

# SCAN SHIFT
# The placed design is the default. Any DEF of the design can be given, with the stitching log that
# belongs to it, or with none. After a metal-only ECO the ECO stage's log is given as well: its chain
# lengths count the spare flops that it used, and those may be in a chain.
SCAN_DEF        ?= $(BUILD)/3_3_placed.def
SCAN_STITCH_LOG ?= $(BUILD)/3_2_stitched.log
SCAN_ECO_LOG    ?=
scan_logs = $(if $(SCAN_STITCH_LOG),--stitch-log $(SCAN_STITCH_LOG))$(if $(SCAN_ECO_LOG), --eco-log $(SCAN_ECO_LOG))

$(BUILD)/3_3_placed.def: $(BUILD)/3_3_placed.odb ;

# The netlist is written afresh on every run, because SCAN_DEF may name another design.
define scan_netlist
	@mkdir -p $(CHECKS)/scan
	SCAN_DEF=$(SCAN_DEF) SCAN_NETLIST=$(CHECKS)/scan/gfe.v $(call pnr_run,tests/scan/write_netlist.tcl,$(CHECKS)/scan/write_netlist.log) \
	  || { tail -5 $(CHECKS)/scan/write_netlist.log; exit 1; }
endef

scan-check: $(SCAN_DEF)
	$(scan_netlist)
	SCAN_SIM='$(SCAN_SIM)' tests/scan/run.sh --build $(CHECKS)/scan --netlist $(CHECKS)/scan/gfe.v \
	  --spare-prefix '$(SPARE_PREFIX)' $(scan_logs)

# A tied SI pin must break its chain in the trace and in the shift. A tied SE pin leaves the
# trace whole and must be caught by the shift alone.
scan-check-bad: $(SCAN_DEF)
	$(scan_netlist)
	@for pin in si se; do \
	  out=$(CHECKS)/scan_bad_$$pin.out; \
	  if SCAN_SIM='$(SCAN_SIM)' tests/scan/run.sh --build $(CHECKS)/scan_bad_$$pin --netlist $(CHECKS)/scan/gfe.v \
	      --spare-prefix '$(SPARE_PREFIX)' $(scan_logs) --break $$pin > $$out 2>&1; then \
	    cat $$out; echo "scan-check-bad: a tied $$pin pin passed"; exit 1; \
	  fi; \
	  grep "bad input\|broken\|on no chain\|PASS\|FAIL\|shifts" $$out; \
	  grep -m2 "scan_out is" $$out || { cat $$out; echo "scan-check-bad: the shift missed a tied $$pin pin"; exit 1; }; \
	done
	@grep -q "is broken" $(CHECKS)/scan_bad_si.out || { echo "scan-check-bad: the trace missed a tied si pin"; exit 1; }

# A chain's flop renamed as a spare, and a spare whose SI hangs on a chain's net, must each fail the
# trace as a spare flop in a chain. The chains stay whole, so the shift must pass and the trace must
# find no other fault.
scan-check-bad-spare: $(SCAN_DEF)
	$(scan_netlist)
	@for bad in spare spare-si; do \
	  out=$(CHECKS)/scan_bad_$$bad.out; \
	  if SCAN_SIM='$(SCAN_SIM)' tests/scan/run.sh --build $(CHECKS)/scan_bad_$$bad --netlist $(CHECKS)/scan/gfe.v \
	      --spare-prefix '$(SPARE_PREFIX)' $(scan_logs) --break $$bad > $$out 2>&1; then \
	    cat $$out; echo "scan-check-bad-spare: a spare flop in a chain passed ($$bad)"; exit 1; \
	  fi; \
	  grep "bad input\|spare flop\|on no chain\|PASS\|FAIL" $$out; \
	  grep -q "^scan: spare flop .* is in chain" $$out \
	    || { cat $$out; echo "scan-check-bad-spare: no spare flop in a chain ($$bad)"; exit 1; }; \
	  grep -q "^scan: PASS$$" $$out || { cat $$out; echo "scan-check-bad-spare: the shift failed too ($$bad)"; exit 1; }; \
	  ! grep "is broken\|flops are on no chain\|stitching log\|ECO log" $$out \
	    || { echo "scan-check-bad-spare: the trace found another fault ($$bad)"; exit 1; }; \
	done

# A spare flop stitched into a chain as the ECO stitches one must fail the trace while the ECO log
# leaves it out, and pass once the log lists it as used. The shift must pass both times.
scan-check-bad-eco-spare: $(SCAN_DEF)
	$(scan_netlist)
	@out=$(CHECKS)/scan_bad_eco_spare.out; \
	if SCAN_SIM='$(SCAN_SIM)' tests/scan/run.sh --build $(CHECKS)/scan_bad_eco_spare --netlist $(CHECKS)/scan/gfe.v \
	    --spare-prefix '$(SPARE_PREFIX)' $(scan_logs) --break eco-spare > $$out 2>&1; then \
	  cat $$out; echo "scan-check-bad-eco-spare: a spare flop that the ECO log leaves out passed"; exit 1; \
	fi; \
	grep "bad input\|spare flop\|on no chain\|PASS\|FAIL" $$out; \
	grep -q "^scan: spare flop .* is in chain" $$out \
	  || { cat $$out; echo "scan-check-bad-eco-spare: no spare flop in a chain"; exit 1; }; \
	grep -q "^scan: PASS$$" $$out || { cat $$out; echo "scan-check-bad-eco-spare: the shift failed too"; exit 1; }; \
	! grep "is broken\|flops are on no chain\|stitching log\|ECO log\|clocked from" $$out \
	  || { echo "scan-check-bad-eco-spare: the trace found another fault"; exit 1; }
	@out=$(CHECKS)/scan_bad_eco_spare_listed.out; \
	SCAN_SIM='$(SCAN_SIM)' tests/scan/run.sh --build $(CHECKS)/scan_bad_eco_spare_listed --netlist $(CHECKS)/scan/gfe.v \
	  --spare-prefix '$(SPARE_PREFIX)' $(scan_logs) --break eco-spare-listed > $$out 2>&1 \
	  || { cat $$out; echo "scan-check-bad-eco-spare: a spare flop that the ECO log lists failed"; exit 1; }; \
	grep "bad input\|spare flop\|PASS" $$out; \
	grep -q "^scan: used spare flop .* is in chain" $$out \
	  || { cat $$out; echo "scan-check-bad-eco-spare: the listed spare flop is in no chain"; exit 1; }
