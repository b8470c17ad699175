# Final revision sources: copies of the frozen RTL and testbench under build/final, with the patches
# of this folder applied. Only files whose content changed are rewritten, so stages keyed on content
# rerun only when the patched sources change.

FINAL_DIR := build/final
FINAL_PATCHES := eco/final/rtl.patch eco/final/tb.patch
FINAL_STAMP := $(FINAL_DIR)/sources.stamp

.PHONY: final-sources
final-sources: $(FINAL_STAMP)

$(FINAL_STAMP): $(FINAL_PATCHES) $(shell find rtl tb -type f) eco/final/final.mk
	rm -rf $(FINAL_DIR)/patched
	mkdir -p $(FINAL_DIR)/patched
	cp -r rtl tb $(FINAL_DIR)/patched/
	for patch in $(FINAL_PATCHES); do \
	  patch -d $(FINAL_DIR)/patched -p1 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    < $$patch > $(FINAL_DIR)/patched/patch.log 2>&1 \
	    || { cat $(FINAL_DIR)/patched/patch.log; echo "$$patch does not apply to the frozen sources" >&2; exit 1; }; \
	done
	rm -rf $(FINAL_DIR)/rtl.previous $(FINAL_DIR)/tb.previous
	for folder in rtl tb; do \
	  if [ -d $(FINAL_DIR)/$$folder ]; then mv $(FINAL_DIR)/$$folder $(FINAL_DIR)/$$folder.previous; fi; \
	  mv $(FINAL_DIR)/patched/$$folder $(FINAL_DIR)/$$folder; \
	  for file in $$(cd $(FINAL_DIR)/$$folder && find . -type f); do \
	    if cmp -s $(FINAL_DIR)/$$folder/$$file $(FINAL_DIR)/$$folder.previous/$$file; then \
	      touch -r $(FINAL_DIR)/$$folder.previous/$$file $(FINAL_DIR)/$$folder/$$file; \
	    fi; \
	  done; \
	  rm -rf $(FINAL_DIR)/$$folder.previous; \
	done
	rm -rf $(FINAL_DIR)/patched
	touch $@

# Every stage that reads the sources waits for them
ifeq ($(REVISION),final)
$(RTL_FILES) $(SYNTH_DIR)/inputs.sha256 $(EQ_DIR)/reference/inputs.sha256: $(FINAL_STAMP)
endif
