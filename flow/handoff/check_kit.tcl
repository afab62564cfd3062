# usage: tclsh check_kit.tcl RC_FOLDER DEF TECH_LEF RULES
# The extraction must have read this layout, this technology LEF and these rules.
lassign $argv folder def tech_lef rules

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc setting {script name} {
    if {![regexp "set ::so::$name (\[^\\n\]+)" [read_text $script] -> value]} {
        error "$script sets no $name"
    }
    if {[string match {\[list *} $value]} {
        set value [string range $value 1 end-1]
    }
    lrange [string map {\" ""} $value] [string equal [lindex $value 0] list] end
}

set faults {}
set export $folder/layout/export.tcl
if {[file normalize [setting $export def]] ne [file normalize $def]} {
    lappend faults "the extraction read [setting $export def], not $def"
}
set kit [read_text $tech_lef]
set tech_lefs [lmap lef [setting $export lefs] {
    if {![regexp {TYPE\s+ROUTING} [read_text $lef]]} continue
    set lef
}]
if {[llength $tech_lefs] != 1 || [read_text [lindex $tech_lefs 0]] ne $kit} {
    lappend faults "the extraction read the technology LEF '$tech_lefs', not one equal to $tech_lef"
}
set scripts [glob -nocomplain $folder/parasitics/*.tcl]
if {![llength $scripts]} {
    lappend faults "no extraction script in $folder/parasitics"
}
set expected [read_text $rules]
foreach script $scripts {
    set used [setting $script rules]
    if {[read_text $used] ne $expected} {
        lappend faults "[file tail $script] extracted with $used, not with rules equal to $rules"
    }
}

foreach fault $faults {
    puts "FAIL  $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "PASS  $folder: extracted from $def with $tech_lef and $rules"
