# ECOs: patched copies of the tree, their checks and their synthesis

ECOS = eco1 eco2 eco3
ECO_TREE = rtl tb model tests doc constraints signoff tools design.json
ECO_PATCHES_eco1 = eco/eco1.patch
ECO_PATCHES_eco2 = eco/eco1.patch eco/eco2.patch
ECO_PATCHES_eco3 = eco/eco1.patch eco/eco2.patch eco/eco3.patch
ECO_THREADS = 4

# Each ECO's cells are counted against the design that it is applied to: ECO 1 against the
# base, synthesized here with the same recipe, ECO 2 against ECO 1 and ECO 3 against ECO 2.
ECO_REFERENCE_eco1 = eco-base
ECO_REFERENCE_eco2 = eco1
ECO_REFERENCE_eco3 = eco2
ECO_REFERENCE_DIR_eco1 = build/eco1/base/synth
ECO_REFERENCE_DIR_eco2 = build/eco1/synth
ECO_REFERENCE_DIR_eco3 = build/eco2/synth

# ECO_REGISTERS_LIKE_eco3, the layout whose registers ECO 3's synthesis keeps, is set in
# eco/pnr.mk, which make reads first.

# files of the copied tree, as the patched copy's stamp sums them
ECO_TREE_FILES = $(shell find $(ECO_TREE) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | sort)

.PHONY: eco $(ECOS) eco-base-synth
eco: $(ECOS)

INPUTS_eco_base_synth = $(INPUTS_synth)
SETTINGS_eco_base_synth = $(SETTINGS_synth)

eco-base-synth: build/eco1/base/synth/smse.v

build/eco1/base/synth/smse.v: private SYNTH_DIR = build/eco1/base/synth
build/eco1/base/synth/smse.v: private THREADS = $(ECO_THREADS)
build/eco1/base/synth/smse.v: $(STAMP_DIR)/eco_base_synth.sha256
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL) > $(SYNTH_DIR)/files.f
	$(synthesize)

define eco_rules
.PHONY: $(1)-src $(1)-model-test $(1)-unit $(1)-bench $(1)-synth $(1)-cells $(1)-model

$(1): $(1)-model-test $(1)-unit $(1)-bench $(1)-cells

# patched copy; a hunk that does not apply exactly stops here
INPUTS_$(1)_src = $(ECO_PATCHES_$(1)) $$(ECO_TREE_FILES)

$(1)-src: build/$(1)/design.json

build/$(1)/design.json: $(STAMP_DIR)/$(1)_src.sha256
	rm -rf build/$(1)/src
	mkdir -p build/$(1)/src
	cp -r $(ECO_TREE) build/$(1)/src/
	for patch in $(ECO_PATCHES_$(1)); do \
	  echo "applying $$$$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d build/$(1)/src < $$$$patch || exit 1; \
	done
	test -z "$$$$(find build/$(1)/src -name '*.rej' -o -name '*.orig')"
# sign-off reads the paths of design.json from the project's root
	sed 's#"\(rtl\|tb\|doc\|model\|constraints\)/#"build/$(1)/src/\1/#g' build/$(1)/src/design.json \
	  > build/$(1)/design.json

# reference model tests and the control unit testbench on the copy
$(1)-model-test: build/$(1)/design.json
	cd build/$(1)/src && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

$(1)-unit: build/$(1)/design.json
	sh build/$(1)/src/tb/unit/run_control.sh

# the top-level testbench, its mutants and coverage, through sign-off
$(1)-bench: build/$(1)/design.json
	signoff run signoff/smse_$(1).toml --only lock,design,bench,mutants,coverage --out build/signoff/$(1)-bench

# Synthesis of the patched RTL with the project's recipe. The patches and the sources that
# they apply to stand for the copy, which other files of the tree also renew.
INPUTS_$(1)_synth = $(ECO_PATCHES_$(1)) $(ECO_REGISTERS_LIKE_$(1)) $$(INPUTS_synth)
SETTINGS_$(1)_synth = $$(SETTINGS_synth)

$(1)-synth: build/$(1)/synth/smse.v

build/$(1)/synth/smse.v build/$(1)/synth/registers.tsv: private SYNTH_DIR = build/$(1)/synth
build/$(1)/synth/smse.v build/$(1)/synth/registers.tsv: private FUNC_SDC = build/$(1)/src/constraints/smse_func.sdc
build/$(1)/synth/smse.v build/$(1)/synth/registers.tsv: private THREADS = $(ECO_THREADS)
build/$(1)/synth/smse.v build/$(1)/synth/registers.tsv: private SYNTH_REGISTERS_LIKE = $(ECO_REGISTERS_LIKE_$(1))
build/$(1)/synth/smse.v build/$(1)/synth/registers.tsv &: $(STAMP_DIR)/$(1)_synth.sha256 | build/$(1)/design.json
	mkdir -p build/$(1)/synth
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("build/$(1)/design.json"))["files"]))' \
	  > build/$(1)/synth/files.f
	$$(synthesize)

# cells and flops against the design below the ECO, and the registers that it adds or drops
$(1)-cells: build/$(1)/synth/smse.v $(ECO_REFERENCE_DIR_$(1))/smse.v
	@{ printf '%-40s %9s %9s %9s\n' "" $(ECO_REFERENCE_$(1)) $(1) change; \
	  awk -F'  +' 'NR == FNR { base[$$$$1] = $$$$2; next } \
	    { printf "%-40s %9s %9s %+9g\n", $$$$1, base[$$$$1], $$$$2, $$$$2 - base[$$$$1] }' \
	    $(ECO_REFERENCE_DIR_$(1))/counts.txt build/$(1)/synth/counts.txt; \
	  grep -v '^#' $(ECO_REFERENCE_DIR_$(1))/registers.tsv | cut -f1 | sort > build/$(1)/synth/registers_reference.txt; \
	  grep -v '^#' build/$(1)/synth/registers.tsv | cut -f1 | sort > build/$(1)/synth/registers_eco.txt; \
	  echo "registers added:"; comm -13 build/$(1)/synth/registers_reference.txt build/$(1)/synth/registers_eco.txt; \
	  echo "registers removed:"; comm -23 build/$(1)/synth/registers_reference.txt build/$(1)/synth/registers_eco.txt; \
	} | tee build/$(1)/synth/difference.txt

# the Murphi models of the copy, outside CI like make model
$(1)-model: build/$(1)/design.json
	$$(MAKE) -C build/$(1)/src -f model/model.mk model
endef

$(foreach eco,$(ECOS),$(eval $(call eco_rules,$(eco))))
