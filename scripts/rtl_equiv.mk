# ==============================================================
# rtl_equiv.mk  Changed RTL against the last release
# ==============================================================
# make rtl-equiv rtl-equiv-cases [EQUIV_RELEASE=commit]

BUILD         ?= build

# Release 1.0.1, by commit, since a clone need not carry the tags
EQUIV_RELEASE ?= 748e53b
EQUIV_CHECK   := python3 scripts/rtl_equiv.py --release $(EQUIV_RELEASE)

.PHONY: rtl-equiv rtl-equiv-cases

rtl-equiv:
	$(call report,rtl_equiv,$(EQUIV_CHECK) --log $(BUILD)/equiv)

# ==============================================================
# Bad cases
# ==============================================================

# A failing proof of a lane takes minutes, so the case runs one lane
rtl-equiv-cases:
	$(call refuse,tests/cases/rtl_equiv_slot_zero.patch,$(EQUIV_CHECK) --log $(BUILD)/equiv/cases \
	    --patch tests/cases/rtl_equiv_slot_zero.patch --only BANK=1 ru_bank)
