# Layout settings of a make include file such as flow/config.mk, as the own checks read them

# References are expanded as make expands them: a value set with = when it is used, so that an
# override later in the file or in a file that includes this one counts, and one set with := where
# it is set. A reference to no setting, or a function such as $(shell ...), is left as it stands,
# and asking for a value that keeps one fails.
proc layout_settings_expand {settings text {seen {}}} {
    set expanded ""
    while {[regexp -indices {\$[(\{]([A-Za-z_][A-Za-z0-9_]*)[)\}]} $text reference name]} {
        lassign $reference first last
        set name [string range $text {*}$name]
        append expanded [string range $text 0 [expr {$first - 1}]]
        if {$name in $seen} {
            error "$name refers to itself"
        } elseif {[dict exists $settings $name]} {
            append expanded [layout_settings_expand $settings [lindex [dict get $settings $name] 1] [linsert $seen end $name]]
        } else {
            append expanded [string range $text $first $last]
        }
        set text [string range $text [expr {$last + 1}] end]
    }
    append expanded $text
}

# Each setting is kept as {flavour text}, recursive or simple. Conditionals and rules would change
# what make reads in ways that we do not follow, so any such line fails.
proc layout_settings_read {file {settings {}} {depth 0}} {
    if {$depth > 8} {
        error "includes nest more than 8 deep at $file"
    }
    if {[catch {open $file} channel]} {
        error "cannot read the layout settings $file: $channel"
    }
    set lines [split [read $channel] "\n"]
    close $channel

    # Continuation lines join with one space
    set statements {}
    set pending ""
    set first_line 0
    set number 0
    foreach line $lines {
        incr number
        if {$pending eq ""} {
            set first_line $number
        }
        if {[regexp {^(.*?)\\$} $line -> head]} {
            append pending [string trim $head] " "
            continue
        }
        lappend statements $first_line $pending[string trim $line]
        set pending ""
    }
    if {$pending ne ""} {
        lappend statements $first_line $pending
    }

    foreach {number statement} $statements {
        regsub {(^|[^\\])#.*$} $statement {\1} statement
        set statement [string trim $statement]
        if {$statement eq ""} continue

        if {[regexp {^include\s+(.+)$} $statement -> names]} {
            set names [layout_settings_expand $settings $names]
            if {[regexp {\$[(\{]} $names]} {
                error "$file:$number: include of '$names', which holds a reference we cannot expand"
            }
            foreach name $names {
                set settings [layout_settings_read $name $settings [expr {$depth + 1}]]
            }
        } elseif {[regexp {^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(=|:=|::=|\?=|\+=)\s*(.*)$} $statement -> name operator value]} {
            set defined [dict exists $settings $name]
            if {$operator in {:= ::=}} {
                dict set settings $name [list simple [layout_settings_expand $settings $value]]
            } elseif {$operator eq "+=" && $defined} {
                lassign [dict get $settings $name] flavour old
                if {$flavour eq "simple"} {
                    set value [layout_settings_expand $settings $value]
                }
                dict set settings $name [list $flavour [string trim "$old $value"]]
            } elseif {$operator ne "?=" || !$defined} {
                dict set settings $name [list recursive $value]
            }
        } elseif {![regexp {^export(\s+[A-Za-z_][A-Za-z0-9_]*)*$} $statement]} {
            error "$file:$number: cannot read '$statement'"
        }
    }
    return $settings
}

proc layout_setting_exists {settings name} {
    dict exists $settings $name
}

proc layout_setting {settings name} {
    if {![dict exists $settings $name]} {
        error "$name is not set"
    }
    set value [layout_settings_expand $settings [lindex [dict get $settings $name] 1] [list $name]]
    if {[regexp {\$[(\{]} $value]} {
        error "$name is '$value', which holds a reference we cannot expand"
    }
    return $value
}
