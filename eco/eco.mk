# ECO 1 on the release 1.0 routed database
ECO_CONFIG = signoff/lamu_isp_eco1.toml
ECO_SOURCE = build/eco1/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco1-source eco1-bench eco1-function

# the patched copy of the frozen sources
eco1-source: $(ECO_SOURCE)/patched
$(ECO_SOURCE)/patched: $(wildcard rtl/*.v tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do patch -p1 --forward --fuzz=0 -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

eco1-bench: eco1-source
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/eco1-bench

eco1-function: eco1-source
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/eco1-function
