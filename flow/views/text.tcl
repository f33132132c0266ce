# ============================================================================
# text.tcl -- wrapped paragraphs and reStructuredText tables
# ============================================================================

# Lines of a table with one header row; every row is a list of cells.
proc rst_table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule [rst_row $header $widths] $rule]
    foreach row $rows {
        lappend lines [rst_row $row $widths]
    }
    lappend lines $rule
    return $lines
}

proc rst_row {row widths} {
    set cells {}
    foreach cell $row width $widths {
        lappend cells [format "%-*s" $width $cell]
    }
    return [string trimright [join $cells "  "]]
}

# Lines of a paragraph filled to the width, each opened by the prefix
proc wrap {text {prefix ""} {width 76}} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$prefix$line $word"] > $width} {
            lappend lines [string trimright "$prefix$line"]
            set line $word
        } else {
            set line [expr {$line eq "" ? $word : "$line $word"}]
        }
    }
    if {$line ne ""} {
        lappend lines [string trimright "$prefix$line"]
    }
    return $lines
}
