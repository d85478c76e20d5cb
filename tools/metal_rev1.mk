# Proofs of the metal revision's change list, run in the revision's folder
# with its patched RTL and synthesis hints (eco/metal_rev1.mk)
.PHONY: m1-changes-proof-run m1-changes-proof-test-run

m1-changes-proof-run: $(M1_BUILD)/proof/patched.v $(NETLIST)
	$(call equiv_proof,$<,$(EQUIV_ROOT)/equiv_changes)

# The damaged list gives no counterexample here: the checker loses the
# pairing of the registers and ends INCONCLUSIVE (exit 2), which the proof
# above takes as a failure, so either that or NOT-EQUIVALENT rejects it.
m1-changes-proof-test-run: $(M1_BUILD)/proof/bad.v $(NETLIST)
	$(call equiv_job,$<,$(EQUIV_ROOT)/equiv_changes_test)
	@cd $(EQUIV_ROOT)/equiv_changes_test && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -n 1 run.log; \
	  if { [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' run.log; } \
	    || { [ $$status -eq 2 ] && grep -q 'Verdict: INCONCLUSIVE (exit 2)' run.log; }; then \
	    echo "change list proof test: the damaged list was rejected (exit $$status)"; \
	  else \
	    echo "change list proof test: the damaged list was not rejected (exit $$status)"; exit 1; \
	  fi; }

ifdef M1_START
# The revision's final netlist against the patched RTL. As in the change
# list's proof, eqcheck pairs the spare flip-flops with the mask registers
# only under the registers' names, so equiv-final reads a copy with those
# names (EQUIV_FINAL_NETLIST, set in eco/metal_rev1.mk), in which every pin
# of the change list must already stand on its new net.
$(RESULTS)/final_named.v: $(RESULTS)/final.v $(M1_CHANGES) scripts/apply_change_list.py
	python3 scripts/apply_change_list.py $(M1_CHANGES) $< $@ --applied $(M1_REGISTERS)
endif
