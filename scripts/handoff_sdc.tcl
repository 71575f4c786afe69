set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_LEVEL_OUT)

suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(HANDOFF_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $database/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $out/${level}_$corner.spef
}

# The mode's SDC counts every port budget from the register nearest the mean clock arrival. Sign-off
# picks that register at each corner in a session of its own, and one file can name only one, so it is
# picked here with both corners loaded, as the register nearest the mean at both. The written SDC names
# it and stands without the helper that found it.
set ::clock_tree_built 1
source constraints/${level}_$mode.sdc
write_sdc -no_timestamp -digits 6 $out/${level}_$mode.sdc
