# laypnr hold repair settings for the functional ECO

# Pad only the ends that miss hold. By default the repair also keeps slack in
# hand at ends that already meet the margin, which put delay cells on every
# receive lane in the release's routed ECO.
set eco_hold_repair_options {-hold_missed_only}
