# Repairs would also buffer nets against crosstalk from their neighbours,
# which no limit asks for, so those cures are off.
set_signoff_parts -noise_cures 0
