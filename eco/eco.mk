# revision 2 of the top, as patches to a copy of the released sources in $(ECO_SRC)
ECO_PATCHES := eco/esu_top_r2_rtl.patch eco/esu_top_r2_model.patch eco/esu_top_r2_bench.patch
ECO_INPUTS := $(shell find rtl model tb -type f 2> /dev/null)

# The copy is made afresh and moved into place only when every hunk applies exactly, because patch
# takes a hunk with fuzz or an offset and says so only in its output.
$(ECO_DIR)/src.stamp: $(ECO_PATCHES) $(ECO_INPUTS) eco/eco.mk
	@rm -rf $(ECO_SRC) $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	cp -r rtl model tb $(ECO_SRC).new/
	@for diff in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch --fuzz=0 -i "$$(realpath $$diff)" > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; echo "eco: $$diff does not apply"; exit 1; }; \
	    cat $(ECO_DIR)/patch.log; \
	    ! grep -Eq "fuzz|offset|reject|FAILED|Reversed" $(ECO_DIR)/patch.log || { echo "eco: $$diff does not apply exactly"; exit 1; }; \
	done
	@mv $(ECO_SRC).new $(ECO_SRC)
	@touch $@

eco-sources: $(ECO_DIR)/src.stamp

.PHONY: eco-sources
