SEEDS ?= 1 2 3 4
PYTEST ?= python3 -m pytest
WORKERS ?= $(shell nproc)
PYTEST_FLAGS ?=

.PHONY: test test-long lint unit synth pack-check pnr ooc model model-accuracy coverage netlist carry-proof resources committed release clean

# One pytest-xdist worker per core, a module to a worker (see tests/conftest.py).
test:
	bash flow/lint.sh
	$(PYTEST) -p no:cacheprovider -n $(WORKERS) --dist loadgroup --no-loadscope-reorder $(PYTEST_FLAGS) tests

test-long:
	$(PYTEST) -p no:cacheprovider -m long $(PYTEST_FLAGS) tests/test_top.py

lint:
	bash flow/lint.sh

# the synthesis test of make test takes the same lock, so the two can run side by side
synth:
	mkdir -p build && flock build/synth.lock bash flow/synth.sh 12

pack-check: synth
	bash flow/pnr.sh 0 --pack-only

pnr: synth
	bash flow/pnr_all.sh $(SEEDS)

ooc:
	bash flow/ooc_all.sh

model:
	$(MAKE) -C murphi

model-accuracy:
	PYTHONPATH=model python3 model/accuracy.py

coverage:
	python3 flow/line_coverage.py --jobs $(WORKERS)

netlist:
	JTA_JOBS=$(WORKERS) $(PYTEST) -p no:cacheprovider -m release tests/test_netlist.py

# The rewrite that nextpnr reads is proved equal chain by chain, and the proof must fail on a planted fault.
carry-proof: synth
	python3 flow/carry_proof.py build/synth/latest/jta_top.json --work build/carry_proof --jobs $(WORKERS)
	python3 flow/carry_proof.py build/synth/latest/jta_top.json --work build/carry_proof_planted \
	  --jobs $(WORKERS) --plant-fault; test $$? -eq 1

# per-unit LUT sites, EBR and multipliers from the synthesis with the hierarchy kept
resources: synth
	bash flow/synth_hier.sh 12
	python3 flow/resources.py build/signoff/synth_hier/latest/jta_top.json --flat build/synth/latest/jta_top.json

committed:
	@test -z "$$(git status --porcelain)" || { git status --short; echo "release: the checkout has changes that are not committed"; exit 1; }

# Every result from the committed files: place and route on four cores beside the checks, each step
# timed in build/release/steps.md. A failed step does not stop the others, and the release still fails.
release: committed
	bash flow/release.sh $(SEEDS)

clean:
	rm -rf build/synth build/pnr
