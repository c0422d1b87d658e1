# RTL of a revision made by a change asked for as an ECO. rtl/ holds the final drop
# alone, and such a revision reads a copy of it in its build folder, with the changes'
# patches applied in the order listed. Its design description lists the files of that
# copy. Included by the Makefile after tools/flow.mk and tools/sim.mk.

RTL_PATCH_quire_sb_wc_eco1 := eco/combine_off.patch
RTL_PATCH_quire_sb_wc_1150 := eco/combine_off.patch
RTL_PATCH = $(RTL_PATCH_$(REVISION))
PATCHED_RTL_DIR := $(BUILD)/rtl
PATCH_WORK := $(BUILD)/rtl_patch

.PHONY: patched-rtl

# Patched copy
# The copy is made again only when the content of rtl/ or of the patch changes, and
# the thread count is left out of the stage's settings so that it alone does not
# renew the files' dates. A hunk that needs fuzz to apply stops the build.
ifneq ($(RTL_PATCH),)
patched-rtl: STAGE_SETTINGS := $(REVISION)
patched-rtl:
	@python3 -c "import json, sys; \
	  outside = [f for f in json.load(open('$(DESIGN_JSON)'))['files'] if not f.startswith('$(PATCHED_RTL_DIR)/')]; \
	  outside and sys.exit('patched-rtl: $(DESIGN_JSON) lists files outside $(PATCHED_RTL_DIR): ' + ' '.join(outside))"
	$(call stage,rtl_patch,$(sort $(wildcard rtl/*)) $(RTL_PATCH),$(PATCHED_RTL_DIR)/quire_sb.sv, \
	  rm -rf $(PATCHED_RTL_DIR) $(PATCH_WORK) && mkdir -p $(PATCH_WORK) && cp -r rtl $(PATCH_WORK)/ && \
	  for rtl_patch in $(abspath $(RTL_PATCH)); do \
	    patch -d $(PATCH_WORK) -p1 -F0 --forward --no-backup-if-mismatch -r - -i $$rtl_patch \
	      >> $(PATCH_WORK).log 2>&1 || { cat $(PATCH_WORK).log; rm -rf $(PATCH_WORK); exit 1; }; \
	  done; \
	  mv $(PATCH_WORK)/rtl $(PATCHED_RTL_DIR) && rm -rf $(PATCH_WORK))

# The copy's files are made by the target above, and the benches' binaries follow
# their dates.
$(filter $(PATCHED_RTL_DIR)/%,$(RTL_FILES)): patched-rtl ;
else
patched-rtl:
endif
