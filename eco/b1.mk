# B1 STEPPING SOURCES
# rtl/ and tb/ stay the A0 sources. B1 builds from a copy of them and of
# design.json with every eco/b1_*.patch applied in name order, and from a
# design.json of its own whose source paths point into that copy.
B1 = build/b1
B1_PATCHES = $(sort $(wildcard eco/b1_*.patch))
B1_INPUTS = $(sort $(shell find rtl tb -type f)) design.json $(B1_PATCHES) eco/b1.mk

# The copy goes by the content of its inputs, like the flow's stages.
B1_STAMP := $(call stamp_in,$(B1)/stamps,sources,$(B1_INPUTS))

.PHONY: b1-sources

b1-sources: $(B1)/design.json

# A patch that needs fuzz or leaves a reject stops the build.
$(B1)/design.json: $(B1_STAMP)
	rm -rf $@ $(B1)/src
	mkdir -p $(B1)/src
	cp -r rtl tb design.json $(B1)/src/
	@for patch in $(B1_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 -d $(B1)/src --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	sed -e 's#"rtl/#"$(B1)/src/rtl/#g' -e 's#"tb/#"$(B1)/src/tb/#g' $(B1)/src/design.json > $@.new
	python3 -m json.tool $@.new > /dev/null
	mv $@.new $@
