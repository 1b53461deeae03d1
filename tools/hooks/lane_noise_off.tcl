# The router's repairs also buffer nets against crosstalk, which no limit of the
# project asks for. The setting is kept in the database, so later stages inherit it.
set_signoff_parts -noise_cures 0
