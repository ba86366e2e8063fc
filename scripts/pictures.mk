# Layout pictures

PICTURE_OUT ?= build/pictures
PICTURE_RUN ?=
PICTURE_TOP_DB ?= build/sortie_sb/final.odb
PICTURE_BANK_DB ?= build/sb_bank/final.odb
PICTURE_WIDTH ?= 700
PICTURE_ECO_DB ?= build/eco/sb_bank/final.odb
PICTURE_ECO_CELLS ?= eco_watermark_*
PICTURE_ECO_WIDTH ?= 800
picture_name = $(PICTURE_OUT)/$(1)$(if $(PICTURE_RUN),_$(PICTURE_RUN)).png

# Draw the top with each bank's outline and register files, the top's cells and its pins
picture-sortie_sb:
	$(PYTHON_EXE) scripts/layout_picture.py --database $(PICTURE_TOP_DB) --block-database $(PICTURE_BANK_DB) \
	  --labels --width $(PICTURE_WIDTH) --output $(call picture_name,sortie_sb)

# Draw the bank with an ECO's cells and their nets highlighted
picture-eco:
	$(PYTHON_EXE) scripts/layout_picture.py --database $(PICTURE_ECO_DB) --highlight '$(PICTURE_ECO_CELLS)' \
	  --zoom --width $(PICTURE_ECO_WIDTH) --output $(call picture_name,sb_bank_eco)

pictures: picture-sortie_sb picture-eco

.PHONY: picture-sortie_sb picture-eco pictures
