package require json

set scan 0
set stages ""
set libraries {}
set threads 4
set budget 900
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option]
    switch -- $option {
        -scan {set scan 1}
        -stages {set argv [lassign $argv stages]}
        -lib {
            set argv [lassign $argv library]
            lappend libraries $library
        }
        -threads {set argv [lassign $argv threads]}
        -budget {set argv [lassign $argv budget]}
        default {
            puts stderr "unknown option $option"
            exit 5
        }
    }
}
set sources [lassign $argv work netlist]
set here [file dirname [file normalize [info script]]]

proc read_file {name} {
    set channel [open $name r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {name text} {
    set channel [open $name w]
    puts -nonewline $channel $text
    close $channel
}

# The checker refuses a path through a symbolic link (build is one) and inputs that lie
# in its own folder, so it runs in the resolved folder with every input in in/.
file mkdir $work
set work [exec realpath $work]
foreach old {in job.yaml ref.log eqcheck.out eqcheck.log report.json} {
    file delete -force $work/$old
}
file mkdir $work/in

# reference
set reference [list gatesyn ref --top rag_guard --threads $threads \
    -o $work/in/ref.v --findings $work/in/ref.findings]
foreach library $libraries {
    lappend reference --lib $library
}
if {$scan} {
    lappend reference --remove-port scan_out
}
if {[catch {exec {*}$reference {*}$sources >& $work/ref.log}]} {
    puts stderr [read_file $work/ref.log]
    exit 4
}
foreach line [split [read_file $work/in/ref.findings] \n] {
    if {[regexp {^(x|z|undriven|latch|full_case|parallel_case|stop)\s} $line]} {
        puts "reference: $line"
    }
}

# candidate
# The chains drive scan_out from the last flop while the RTL ties it low, so it
# leaves both designs and stays in the netlist copy as a plain wire.
set text [read_file $netlist]
if {$scan} {
    set header_end [string first ");" $text]
    set header [string range $text 0 $header_end]
    set body [string range $text [expr {$header_end + 1}] end]
    set header [regsub {\s*,\s*scan_out\y} $header ""]
    set header [regsub {\yscan_out\s*,\s*} $header ""]
    set count [regsub -line {^(\s*)output(\s+(\[[^\]]*\]\s*)?)scan_out\s*;} $body {\1wire\2scan_out;} body]
    if {$count != 1} {
        puts stderr "$netlist declares scan_out as an output $count times"
        exit 3
    }
    set text $header$body
}
write_file $work/in/net.v $text

if {$stages ne ""} {
    file copy $stages $work/in/stages
}

# job
set quoted [lmap library $libraries {format '%s' $library}]
set job [string map [list @LIBRARIES@ [join $quoted ", "] @THREADS@ $threads @BUDGET@ $budget] \
    [read_file $here/job.yaml]]
if {$scan} {
    append job "constants: {scan_en: 0, test_mode: 0}\n"
}
if {$stages ne ""} {
    append job "hints: \['in/stages'\]\n"
}
write_file $work/job.yaml $job

# check
cd $work
set code 0
if {[catch {exec eqcheck --config job.yaml >& eqcheck.out}]} {
    lassign $::errorCode kind process code
    if {$kind ne "CHILDSTATUS"} {
        set code 5
    }
}
foreach line [split [read_file eqcheck.out] \n] {
    if {[regexp {(Verdict|diagnosis|Found difference).*} $line message]} {
        puts $message
    }
}
if {[file exists report.json]} {
    set report [json::json2dict [read_file report.json]]
    set resources [dict get $report resources]
    puts [format "%s: %s, %.0f s, %d MB, in %s" [dict get $report verdict] \
        [file tail $netlist] [dict get $resources wall_s] [dict get $resources peak_rss_mb] $work]
}
exit $code
