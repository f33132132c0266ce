# ============================================================================
# manifest.tcl -- manifest of the hand-off folder
# ============================================================================
# tclsh manifest.tcl OUT WORK SOURCE ROOT DATABASES MODES CORNERS, where
# DATABASES lists each level with its final database.

source [file join [file dirname [info script]] text.tcl]

proc fail {message} {
    puts stderr "manifest: $message"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [string trim $text]
}

proc utc {seconds} {
    return [clock format $seconds -format "%Y-%m-%d %H:%M UTC" -gmt 1]
}

if {[llength $argv] != 7} {
    fail "usage: manifest.tcl OUT WORK SOURCE ROOT DATABASES MODES CORNERS"
}
lassign $argv out work source root databases modes corners

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

set commit [read_file $work/inputs.ok]
set ::env(GIT_OPTIONAL_LOCKS) 0
if {[catch {exec git -C $root status --porcelain} changes]} {
    fail "git status: $changes"
}
set tree [expr {[string trim $changes] eq "" ? "a clean working tree" : "a working tree with uncommitted changes"}]
set partition_views [read_file $work/uop_queue.views]

set title "Micro-op merge unit: hand-off manifest"
set lines [list \
    ".. [string repeat = 76]" \
    ".. MANIFEST.rst -- contents and origin of the hand-off views" \
    ".. [string repeat = 76]" \
    "" \
    [string repeat = [string length $title]] \
    $title \
    [string repeat = [string length $title]] \
    "" \
    "1. Run" \
    "======" \
    ""]
lappend lines {*}[wrap "The views were built by ``make views`` on [utc [clock seconds]] from commit\
    ``$commit``, in $tree. They come from the final databases below, in ``$source``."] ""

set rows {}
dict for {level database} $databases {
    if {![file exists $database]} {
        fail "no database $database"
    }
    set name [string range $database [string length $source/] end]
    lappend rows [list $level "``$name``" [utc [file mtime $database]]]
}
lappend lines {*}[rst_table {level database written} $rows]

if {[string match "taken from the partition flow*" $partition_views]} {
    set origin "were taken from the partition flow, which wrote each from this database in a session of its own"
} else {
    set origin "were written here from this database, each in a session of its own"
}
lappend lines ""
lappend lines {*}[wrap "The partition's abstract and timing models $origin. Every corner of a level\
    has the same SPEF, because ASAP7 has one set of extraction rules."] ""

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

lappend lines \
    "2. Files" \
    "========" \
    "" \
    "The folder holds the files below (size in bytes)." \
    ""
set rows {}
foreach path [lsort [glob -nocomplain -types f -directory $out *]] {
    set name [file tail $path]
    if {$name eq "MANIFEST.rst"} continue
    if {[catch {exec sha256sum $path} digest]} {
        fail "sha256sum $name: $digest"
    }
    lappend rows [list $name [file size $path] [lindex $digest 0]]
}
if {![llength $rows]} {
    fail "$out holds no file"
}
lappend lines {*}[rst_table {file bytes SHA-256} $rows]

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

lappend lines \
    "" \
    "3. Clock arrival" \
    "================" \
    ""
lappend lines {*}[wrap "Each hand-off SDC counts its port delays from the clock edge at the clock\
    port, with the mean clock arrival at the registers of its level folded in. The arrivals below (ps)\
    were measured on the final database and SPEF with the committed constraints, one session for each\
    mode and corner. The header of each SDC gives the register nearest the mean, from which sign-off\
    reads the budgets, with its early and late arrival."] ""
set rows {}
dict for {level database} $databases {
    foreach mode $modes {
        set by_clock [dict create]
        foreach corner $corners {
            dict for {clock values} [read_file $work/$level.$mode.$corner.arrival] {
                dict lappend by_clock $clock [format %.1f [dict get $values mean]]
            }
        }
        dict for {clock means} $by_clock {
            lappend rows [list $level $mode $clock {*}$means]
        }
    }
}
lappend lines {*}[rst_table [list level mode clock {*}$corners] $rows]

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

lappend lines \
    "" \
    "4. Read-back" \
    "============" \
    ""
lappend lines {*}[wrap "Every view was read back once by the tool that consumes it. Each SDC was read\
    in OpenSTA with the netlist and the SPEF of its level and corner, the top with the partition's\
    timing model of that corner, and check_setup found nothing. Clock gates had SE held at 0 there,\
    since OpenSTA passes no rising edge through a gate whose SE is held at 1. The worst slacks are\
    below."] ""
set rows {}
foreach path [lsort [glob -nocomplain -directory $work/readback *.sdc.result]] {
    set result [read_file $path]
    lappend rows [list [file rootname [file tail $path]] [dict get $result endpoints] \
                      "[dict get $result setup] ps" "[dict get $result hold] ps"]
}
lappend lines {*}[rst_table {file endpoints setup hold} $rows]

lappend lines ""
lappend lines {*}[wrap "Each timing model was read in OpenROAD together with the abstract of its\
    level, and each GDS in KLayout, with the results below."] ""
set rows {}
foreach pattern {*.lib.result *.gds.result} {
    foreach path [lsort [glob -nocomplain -directory $work/readback $pattern]] {
        if {![regexp {^read_\w+_back: (.*)$} [read_file $path] -> summary]} {
            fail "no result in $path"
        }
        lappend rows [list [file rootname [file tail $path]] $summary]
    }
}
lappend lines {*}[rst_table {file "read back"} $rows]

set handle [open $out/MANIFEST.rst w]
puts $handle [join $lines \n]
close $handle
puts "manifest: $out/MANIFEST.rst, [llength [glob -directory $out *]] files"
