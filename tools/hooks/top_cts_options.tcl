# The tree builder spends skew on timing unless a limit bounds it.
set ::cts_options [list -max_skew $::CTS_MAX_SKEW]
