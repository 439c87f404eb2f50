# finishing
# metal density fill for the kit's minimum density rules
export USE_FILL = 1
