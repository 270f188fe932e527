# B2 STEPPING SOURCES
# B2 is B1 with one control bit more. Its copy of rtl/, tb/ and design.json
# takes every eco/b1_*.patch and then every eco/b2_*.patch, each set in name
# order. Without a B2 testbench patch the B2 RTL runs under the B1 testbench.
B2 = build/b2
B2_PATCHES = $(sort $(wildcard eco/b1_*.patch)) $(sort $(wildcard eco/b2_*.patch))
B2_INPUTS = $(sort $(shell find rtl tb -type f)) design.json $(B2_PATCHES) eco/b2.mk

B2_STAMP := $(call stamp_in,$(B2)/stamps,sources,$(B2_INPUTS))

.PHONY: b2-sources

b2-sources: $(B2)/design.json

# A patch that needs fuzz or leaves a reject stops the build.
$(B2)/design.json: $(B2_STAMP)
	rm -rf $@ $(B2)/src
	mkdir -p $(B2)/src
	cp -r rtl tb design.json $(B2)/src/
	@for patch in $(B2_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 -d $(B2)/src --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	sed -e 's#"rtl/#"$(B2)/src/rtl/#g' -e 's#"tb/#"$(B2)/src/tb/#g' $(B2)/src/design.json > $@.new
	python3 -m json.tool $@.new > /dev/null
	mv $@.new $@
