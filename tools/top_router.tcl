# NOISE CURES OFF
# The router's repair buffers nets that run into or over hardened blocks against crosstalk, which no limit asks
# for and sign-off does not time: at the top that added 15,470 buffers on 14,206 nets after global routing.
# The setting is kept in the database, so every later stage keeps it.
set_signoff_parts -noise_cures 0
