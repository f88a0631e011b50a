# Paths as the reports name them
set checkout_root [file dirname [file dirname [file normalize [info script]]]]

# Relative to the checkout, else to its build folder, else absolute and said to lie outside both
proc checkout_path {path} {
    global checkout_root
    set full [file normalize $path]
    set build [file dirname [file normalize $checkout_root/build/.probe]]
    foreach {base prefix} [list $checkout_root "" $build build/] {
        if {[string first $base/ $full] == 0} { return $prefix[string range $full [string length $base/] end] }
    }
    return "$full (outside the checkout)"
}
