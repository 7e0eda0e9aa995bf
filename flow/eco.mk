ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# release 1.2 sources: the released RTL and testbench with the change patches applied, in a copy
$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sha256sum $(ECO_PATCHES) > $@

eco-src: $(ECO_SRC)/applied.txt

# synthesis of the changed RTL, the reference that the changed layout is proved against
eco-synth: eco-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-src eco-synth
