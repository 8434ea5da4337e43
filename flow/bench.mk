# The bench of this release: release 1.1's testbench, reference model and model tests stay as they
# are, and release 1.2's patches, release 1.5's and the tests of release 1.6's repairs are applied to a
# copy under build/bench/src. The copy's design description names its files; the rtl in it is rtl/ as
# it stands.

BENCH_DIR := build/bench
BENCH_SRC := $(BENCH_DIR)/src
BENCH_DESIGN := $(BENCH_SRC)/design.json
BENCH_SOURCES := $(wildcard tb/*.sv tb/*.svh) model/iecc_model.py tests/test_model.py tests/cases/hsiao_vectors.hex tests/cases/piece_vectors.txt
BENCH_PATCHES := eco/tb.patch eco/model.patch patches/tb.patch patches/tb-1.6.patch
# release 1.2's tests of the held error log and this release's repairs, in one run
BENCH_RUNS := +test=release

$(BENCH_DESIGN): $(call sums,$(BENCH_PATCHES) eco/design.py design.json $(RTL) $(BENCH_SOURCES))
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp --parents $(RTL) $(BENCH_SOURCES) $(BENCH_SRC)/
	for patch in $(BENCH_PATCHES); do patch -s -p1 -d $(BENCH_SRC) < $$patch || exit 1; done
	$(PYTHON) eco/design.py --copy $(BENCH_SRC) $(addprefix --run ,$(BENCH_RUNS)) --out $@.new
	mv $@.new $@

.PHONY: bench-src bench-model
bench-src: $(BENCH_DESIGN)

# the patched model's tests
bench-model: $(BENCH_DESIGN)
	$(PYTHON) -m pytest -q $(BENCH_SRC)/tests

# the sign-off reads the bench from the copy's design description
early-signoff: $(BENCH_DESIGN)
