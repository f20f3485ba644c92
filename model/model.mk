# Murphi protocol models, run outside CI

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CASES := $(sort $(wildcard tests/cases/model_*.patch))

.PHONY: model model-selftest model-tools

# rumur comes from Debian's package of that name
model-tools:
	@command -v rumur >/dev/null || apt-get install -y -q rumur

model: model-tools
	MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) sh model/check.sh pass model/bte_messages.m $(MODEL_BUILD)
	MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) sh model/check.sh pass model/bte_tracker.m $(MODEL_BUILD)

# Every broken case must fail for its stated reason. One thread keeps the
# search order, and so the first violation found, the same from run to run.
model-selftest: model-tools
	@test -n "$(MODEL_CASES)" || { echo "FAIL no model cases in tests/cases"; exit 1; }
	@failed=0; \
	for case in $(MODEL_CASES); do \
	  MODEL_THREADS=1 MODEL_TIMEOUT=$(MODEL_TIMEOUT) sh model/check.sh fail $$case $(MODEL_BUILD)/selftest || failed=1; \
	done; \
	exit $$failed
