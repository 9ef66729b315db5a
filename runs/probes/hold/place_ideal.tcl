# hold paths of the placed design with ideal clocks, for the share that needs no skew
source [file dirname [info script]]/load.tcl
set out $::env(HOLD_OUT)
file mkdir $out
foreach scene {slow fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 15 -format json > $out/min_$scene.json
}
