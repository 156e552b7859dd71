# Zeroization ECO, included by the top Makefile
#
# The frozen sources stay as they are. The ECO's sources are a copy under the build folder with the
# patches of eco/ applied in order (RTL and model first, then the testbench), and the copy's
# design.json names its files from the project's root, as the sign-off command reads them.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch) $(wildcard eco/bench.patch)
ECO_SOURCES := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py)

.PHONY: eco-source

eco-source: $(ECO_SRC)/design.json

$(eval $(call inputs_of,$(ECO_SRC)/design.json,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk))
$(ECO_SRC)/design.json:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --batch --forward < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	    prefix = sys.argv[1] + "/"; path = sys.argv[1] + "/design.json"; design = json.load(open(path)); \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["model"] = prefix + design["model"]; \
	    json.dump(design, open(path, "w"), indent=2)' $(ECO_SRC)
