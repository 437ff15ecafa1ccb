# ============================================================================
# flash.mk : dual-boot configuration flash image
# ============================================================================
# Included by the top-level Makefile, which sets BUILD, PYTHON, TOP, SEED, LPF,
# DEVICE_FLAGS and signed_off.

FLASH_SIZE_MBIT      := 128
FLASH_GOLDEN_ADDRESS := 0xC00000
FLASH_TOP_SECTOR     := 0xFFF000
FLASH_DIR            := $(BUILD)/mgmt/flash
STANDIN_DIR          := $(BUILD)/mgmt/standin
FLASH_BIT            := $(BUILD)/pnr/seed$(SEED)/$(TOP).bit
FLASH_CHECK          := $(PYTHON) scripts/check_flash_image.py --rtl rtl/mgmt/flash_ctrl.sv

# The committed seed's bitstream is both images of a release
FIELD_BIT  ?= $(FLASH_BIT)
GOLDEN_BIT ?= $(FLASH_BIT)

.PHONY: flash-image flash-image-bad

flash-image: $(FLASH_DIR)/flash.bin
	$(FLASH_CHECK) --golden-address $(FLASH_GOLDEN_ADDRESS) $< | tee $(FLASH_DIR)/check.log

# ----------------------------------------------------------------------------
# Stand-in bitstreams
# ----------------------------------------------------------------------------
$(STANDIN_DIR)/field.bit:  STANDIN_RATE := 22
$(STANDIN_DIR)/golden.bit: STANDIN_RATE := 24

$(STANDIN_DIR)/%.bit: tests/cases/mgmt/flash_standin.sv $(LPF)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/$*.yosys.log -p "read_slang -G RATE=$(STANDIN_RATE) $<; \
	    synth_ecp5 -top flash_standin -json $(@D)/$*.json"
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(@D)/$*.json --lpf $(LPF) --textcfg $(@D)/$*.config \
	    --log $(@D)/$*.nextpnr.log --quiet
	ecppack --compress $(@D)/$*.config $@

# ----------------------------------------------------------------------------
# Assembly
# ----------------------------------------------------------------------------
# ecpmulti 1.4 aborts (std::out_of_range) when --golden is given with a
# single --input. The field and golden images are therefore placed by a
# plain multi-boot run, which also sets each image's BOOTADDR, and the top
# sector is taken from a golden-mode run on three stand-in images, which
# fits below the jump table. The jump table depends only on the golden
# address and the flash size.
# The image is refused without the committed seed's signed-off bitstream.
# Only a bitstream that exists is a prerequisite, so the image never starts a
# place and route of its own.
$(FLASH_DIR)/flash.bin: $(wildcard $(FIELD_BIT) $(GOLDEN_BIT)) $(STANDIN_DIR)/field.bit
	@test -f $(FLASH_BIT) || { echo "flash-image: no bitstream of the committed seed $(SEED)" \
	    "($(FLASH_BIT)), make bitstream packs it" >&2; exit 1; }
	$(call signed_off,$(patsubst %/,%,$(dir $(FLASH_BIT))),flash-image)
	@mkdir -p $(@D)
	ecpmulti --flashsize $(FLASH_SIZE_MBIT) --input $(FIELD_BIT) --input $(GOLDEN_BIT) \
	    --address $(FLASH_GOLDEN_ADDRESS) $(@D)/images.bin > $(@D)/ecpmulti-images.log 2>&1
	ecpmulti --flashsize $(FLASH_SIZE_MBIT) --input $(STANDIN_DIR)/field.bit \
	    --input $(STANDIN_DIR)/field.bit --address 0xE00000 \
	    --golden $(STANDIN_DIR)/field.bit --goldenaddr $(FLASH_GOLDEN_ADDRESS) \
	    $(@D)/jump-source.bin > $(@D)/ecpmulti-jump.log 2>&1
	images=$$(stat -c %s $(@D)/images.bin); \
	test $$images -le $$(( $(FLASH_TOP_SECTOR) )); \
	{ cat $(@D)/images.bin; \
	  head -c $$(( $(FLASH_TOP_SECTOR) - images )) /dev/zero | tr '\000' '\377'; \
	  tail -c +$$(( $(FLASH_TOP_SECTOR) + 1 )) $(@D)/jump-source.bin; } > $@.tmp
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Broken images the check must reject
# ----------------------------------------------------------------------------
FLASH_BAD := jump-address golden-outside-protection no-jump-table golden-truncated stray-byte

# The broken images are built from the stand-in images, which the image of a
# routed bitstream does not need, so they are listed here.
flash-image-bad: $(FLASH_DIR)/flash.bin $(STANDIN_DIR)/field.bit $(STANDIN_DIR)/golden.bit
	@mkdir -p $(FLASH_DIR)/bad
	cp $< $(FLASH_DIR)/bad/jump-address.bin
	printf '\x80' | dd of=$(FLASH_DIR)/bad/jump-address.bin bs=1 seek=$$(( 0xFFFF25 )) \
	    conv=notrunc status=none
	head -c $$(( $(FLASH_TOP_SECTOR) )) $< > $(FLASH_DIR)/bad/no-jump-table.bin
	cp $< $(FLASH_DIR)/bad/stray-byte.bin
	printf '\x00' | dd of=$(FLASH_DIR)/bad/stray-byte.bin bs=1 seek=$$(( 0xFFE000 )) \
	    conv=notrunc status=none
	cp $< $(FLASH_DIR)/bad/golden-truncated.bin
	end=$$(stat -c %s $(FLASH_DIR)/images.bin); \
	head -c 4096 /dev/zero | tr '\000' '\377' | \
	    dd of=$(FLASH_DIR)/bad/golden-truncated.bin bs=1 seek=$$(( end - 4096 )) conv=notrunc status=none
	ecpmulti --flashsize $(FLASH_SIZE_MBIT) --input $(STANDIN_DIR)/field.bit \
	    --input $(STANDIN_DIR)/golden.bit --address 0x800000 \
	    $(FLASH_DIR)/bad/low-images.bin > /dev/null 2>&1
	ecpmulti --flashsize $(FLASH_SIZE_MBIT) --input $(STANDIN_DIR)/field.bit \
	    --input $(STANDIN_DIR)/field.bit --address 0xA00000 \
	    --golden $(STANDIN_DIR)/field.bit --goldenaddr 0x800000 \
	    $(FLASH_DIR)/bad/low-jump.bin > /dev/null 2>&1
	images=$$(stat -c %s $(FLASH_DIR)/bad/low-images.bin); \
	{ cat $(FLASH_DIR)/bad/low-images.bin; \
	  head -c $$(( $(FLASH_TOP_SECTOR) - images )) /dev/zero | tr '\000' '\377'; \
	  tail -c +$$(( $(FLASH_TOP_SECTOR) + 1 )) $(FLASH_DIR)/bad/low-jump.bin; } \
	    > $(FLASH_DIR)/bad/golden-outside-protection.bin
	for image in $(FLASH_BAD); do \
	    address=$(FLASH_GOLDEN_ADDRESS); \
	    if [ $$image = golden-outside-protection ]; then address=0x800000; fi; \
	    echo "== $$image"; \
	    if $(FLASH_CHECK) --golden-address $$address $(FLASH_DIR)/bad/$$image.bin; then \
	        echo "flash-image-bad: $$image accepted"; exit 1; \
	    fi; \
	done 2>&1 | tee $(FLASH_DIR)/bad/check.log
	@echo "flash-image-bad: every broken image rejected"
