# laypnr repair settings

# Turn off the repair's crosstalk cures, which no limit of this design asks
# for and which can add thousands of buffers.
set_signoff_parts -noise_cures 0
