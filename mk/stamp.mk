# Content stamps: a stage depends on $(BUILD)/NAME.inputs, which changes only when
# the hash of its inputs does.
.PHONY: FORCE
FORCE:

define content_stamp
	@scripts/content_stamp.sh $@ $(1)
endef
