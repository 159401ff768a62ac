# Planted faults, each run in its own copy of the committed tree under build/mutants/rows.
# Run from the repository root, for example make -f flow/mutants.mk mutants.

MUTANT_JOBS ?= 6
# The control tests go over 1,800 CPU seconds on a loaded machine (doc/mutants.rst)
MUTANT_CPU_SECONDS ?= 3600
N ?= 1

.PHONY: mutants mutants-draw

# The table is committed before any of its rows is run, so the run refuses
# a table with changes that are not committed.
mutants:
	git ls-files --error-unmatch tests/cases/mutants/table.tsv > /dev/null
	git diff --quiet HEAD -- tests/cases/mutants/table.tsv tests/cases/mutants/equivalent.tsv \
		|| { echo "mutants: commit the table before running it"; exit 1; }
	python3 flow/mutants.py run --jobs $(MUTANT_JOBS) --timeout $(MUTANT_CPU_SECONDS)

mutants-draw:
	python3 flow/mutants.py draw $(N)

mutants-draw-%:
	python3 flow/mutants.py draw $*

# SELF-TEST
# Hand-written rows, outside CI: a placement script that raises and a
# dropped device option must be caught, overlapping copy bands are a known
# miss of pack, and a row whose text is gone or which does not build must
# leave the table.
SELFTEST_BUILD := build/mutants/selftest
SELFTEST_EXPECTED := S001:caught S002:missed S003:left S004:left S005:caught

.PHONY: mutants-selftest

mutants-selftest:
	rm -f $(SELFTEST_BUILD)/results.tsv
	-python3 flow/mutants.py run --jobs 3 --table tests/cases/mutants/selftest.tsv --build $(SELFTEST_BUILD)
	status=0; for pair in $(SELFTEST_EXPECTED); do \
		id=$${pair%%:*}; want=$${pair#*:}; \
		if awk -F'\t' -v id=$$id -v want=$$want '$$1 == id && $$2 == want { found = 1 } END { exit !found }' \
				$(SELFTEST_BUILD)/results.tsv; then echo "pass  $$id $$want"; \
		else echo "FAIL  $$id is not $$want"; status=1; fi; \
	done; exit $$status
