# ==============================================================================
# extract.tcl : parasitics of the routed top for the ECO
# ==============================================================================
# The routed wires are extracted with the platform's rules and the technology
# LEF's via resistances (vias.tcl), in a session of its own, since an
# extraction in the session that saves the database would drop the router's
# patches. One nominal extraction gives the corners' files as sign-off's
# parasitics check writes them: capacitance 12% over nominal at the slow
# corner and 12% under at the fast one, resistance nominal. On the final
# database of the build before this script existed, timing on this
# extraction read the same worst slacks at the slow corner as on sign-off's
# parasitics (setup -0.477 ns, hold -0.348 ns), where the flow's own
# extraction had read setup -0.016 ns.

source $::env(ACQ_ROOT)/flow/common/open.tcl
source $::env(ACQ_ROOT)/flow/acq_top/vias.tcl
set ::env(SIGNOFF_MODE) func
open_stage $::env(STAGE_DIR)/$::env(EXTRACT_STAGE).odb
use_lef_via_resistances

set nominal $::env(ECO_SPEF_DIR)/$::env(EXTRACT_STAGE)_nominal.spef
file mkdir $::env(ECO_SPEF_DIR)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $nominal

set handle [open $nominal]
set text [read $handle]
close $handle
if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT @SCALE@ PF\n" text] != 1} {
    error "extract: no '*C_UNIT 1 PF' line in $nominal"
}
# ECO_CAP_SCALES: corner:scale pairs, comma-separated
foreach pair [split $::env(ECO_CAP_SCALES) ,] {
    if {![regexp {^(\w+):([0-9.]+)$} $pair -> corner scale]} {
        error "extract: '$pair' in ECO_CAP_SCALES is not corner:scale"
    }
    set file $::env(ECO_SPEF_DIR)/$::env(EXTRACT_STAGE)_$corner.spef
    set handle [open $file w]
    puts -nonewline $handle [string map [list @SCALE@ $scale] $text]
    close $handle
    puts "extract: $file, capacitance x $scale"
}
