# B1 stepping: the A0 RTL with the stepping's patches, in a copy
B1_DIR = $(BUILD)/b1
B1_RTL = $(B1_DIR)/rtl
B1_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: b1-rtl

b1-rtl: $(B1_RTL)/.patched

$(B1_RTL)/.patched: $(RTL_SOURCES) $(B1_PATCHES)
	rm -rf $(B1_RTL)
	mkdir -p $(B1_DIR)
	cp -r rtl $(B1_RTL)
	for patch in $(B1_PATCHES); do \
	  patch --directory=$(B1_DIR) --strip=1 --quiet --forward < $$patch || exit 1; \
	done
	touch $@
