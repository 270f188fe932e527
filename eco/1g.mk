# 1 GHZ GRADE SOURCES
# The 1 GHz grade lays B2's function out on a base of its own. Its copy of
# rtl/, tb/ and design.json takes the B1 and B2 patches and then every
# eco/1g_*.patch, each set in name order. The bench stays B2's.
G1G = build/1g
G1G_PATCHES = $(B2_PATCHES) $(sort $(wildcard eco/1g_*.patch))
G1G_INPUTS = $(sort $(shell find rtl tb -type f)) design.json $(G1G_PATCHES) eco/1g.mk

G1G_STAMP := $(call stamp_in,$(G1G)/stamps,sources,$(G1G_INPUTS))

.PHONY: 1g-sources 1g-place 1g-gds 1g-views 1g-equiv 1g-early 1g-checks signoff-1g

1g-sources: $(G1G)/design.json

# A patch that needs fuzz or leaves a reject stops the build.
$(G1G)/design.json: $(G1G_STAMP)
	rm -rf $@ $(G1G)/src
	mkdir -p $(G1G)/src
	cp -r rtl tb design.json $(G1G)/src/
	@for patch in $(G1G_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 -d $(G1G)/src --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	sed -e 's#"rtl/#"$(G1G)/src/rtl/#g' -e 's#"tb/#"$(G1G)/src/tb/#g' $(G1G)/src/design.json > $@.new
	python3 -m json.tool $@.new > /dev/null
	mv $@.new $@

# LAYOUT
# The Makefile's stage rules with LEVEL=1g, in a make of their own that reads
# the copy's file list once the copy exists.
1g-place: 1g-sources
	$(MAKE) --no-print-directory LEVEL=1g place

1g-gds: 1g-sources
	$(MAKE) --no-print-directory LEVEL=1g gds

1g-views: 1g-sources
	$(MAKE) --no-print-directory LEVEL=1g views

1g-equiv: 1g-sources
	$(MAKE) --no-print-directory LEVEL=1g equiv

1g-early: 1g-sources
	$(MAKE) --no-print-directory LEVEL=1g early check-floorplan

1g-checks: 1g-sources
	$(MAKE) --no-print-directory LEVEL=1g check-floorplan checks

# SIGN-OFF
# The level's run and checks as for A0, with the 1g configuration.
signoff-1g: 1g-sources
	$(MAKE) --no-print-directory LEVEL=1g signoff-level

# PICTURE
# The routed 1g layout for the README, as doc/layout.png is A0's.
doc/layout_1g.png: $(G1G)/9_final.def flow/summary_picture.py
	$(call run,klayout -zz -r flow/summary_picture.py -rd in_def=$< -rd out_png=$@,picture_layout_1g)
