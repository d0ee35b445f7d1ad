# CI and documentation checks
.PHONY: doc-check check-constraints

check-constraints:
	$(PYTHON) flow/check_constraints.py

doc-check:
	@for file in $(sort $(wildcard doc/*.rst)); do \
	  $(PYTHON) -m docutils --halt=warning --report=warning $$file /dev/null >/dev/null || { echo "doc-check: $$file"; exit 1; }; \
	done
	@echo "doc-check: $(words $(wildcard doc/*.rst)) documents"

ci: doc-check check-constraints pinplan test-model model-smoke test-host-protocol

# planted faults, each of which its check must catch
.PHONY: mutants
mutants:
	$(PYTHON) flow/mutants.py run --build $(abspath $(BUILD))/mutants
