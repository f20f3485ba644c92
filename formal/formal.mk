# Formal checks of the spacing of withheld counts at the tracker, outside CI

FORMAL_BUILD   ?= build/formal
FORMAL_TIMEOUT ?= 1200
SBY            ?= sby
FORMAL_CASES   := $(sort $(wildcard tests/cases/formal_spacing_*.patch))

.PHONY: formal-spacing formal-spacing-selftest

# The spacing proof and the proof of the load spacing it assumes. Only the
# solver's PASS passes, so a counterexample, a time-out and an undecided or
# missing result all fail.
formal-spacing:
	@mkdir -p $(FORMAL_BUILD)
	@status=0; for task in prove load_prove; do \
		run=0; timeout $(FORMAL_TIMEOUT) $(SBY) -f -d $(FORMAL_BUILD)/spacing_$$task formal/spacing.sby $$task \
			> $(FORMAL_BUILD)/spacing_$$task.log 2>&1 || run=$$?; \
		grep -E "summary: +(engine_0|failed assertion|counterexample)|DONE" $(FORMAL_BUILD)/spacing_$$task.log; \
		if [ $$run -ne 0 ] || ! grep -q "^PASS" $(FORMAL_BUILD)/spacing_$$task/status 2>/dev/null; then \
			echo "formal-spacing: no proof for $$task (sby exit $$run), see $(FORMAL_BUILD)/spacing_$$task.log"; status=1; \
		else echo "formal-spacing: $$task PASS"; fi; \
	done; exit $$status

# Each broken case applies to a copy of the tree, and its task must end with a
# counterexample, not with an error or a time-out.
formal-spacing-selftest:
	@test -n "$(FORMAL_CASES)" || { echo "formal-spacing-selftest: no cases in tests/cases"; exit 1; }
	@status=0; for case in $(FORMAL_CASES); do \
		name=$$(basename $$case .patch); copy=$(abspath $(FORMAL_BUILD))/$$name; \
		task=$$(sed -n 's/^Task: //p' $$case); \
		rm -rf $$copy; mkdir -p $$copy; cp -r rtl tb formal $$copy/; \
		patch -p1 --fuzz=0 --batch -d $$copy < $$case > $$copy.patch.log 2>&1 || { echo "$$name does not apply"; status=1; continue; }; \
		(cd $$copy && timeout $(FORMAL_TIMEOUT) $(SBY) -f -d $$copy/run formal/spacing.sby $$task > $$copy.log 2>&1) || true; \
		if grep -q "^FAIL" $$copy/run/status 2>/dev/null; then echo "$$name: $$task fails as expected"; \
		else echo "$$name: $$task gave no counterexample, see $$copy.log"; status=1; fi; \
	done; exit $$status
