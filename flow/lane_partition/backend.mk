include $(dir $(DESIGN_CONFIG))config.mk
include $(foreach step,$(BACKEND_STEPS),$(COMMON_DIR)/$(step).mk)
