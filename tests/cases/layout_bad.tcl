# ---------------------------------------------------------------------------
# layout_bad.tcl : level database with too many SLVT cells
# ---------------------------------------------------------------------------
# Run by openroad from the project root: reads GOOD_DB, moves every third
# standard cell to its SLVT twin and writes BAD_DB, which the layout check
# must reject.
read_db $::env(GOOD_DB)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set db [ord::get_db]
set swapped 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)[RL]$} [$master getName] -> stem]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr count
    if {$count % 3} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "$swapped of $count cells moved to SLVT"
write_db $::env(BAD_DB)
