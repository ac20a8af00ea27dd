# full outline, no strip given away
set strip_depth 0.0
