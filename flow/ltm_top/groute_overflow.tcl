# Global routing with congestion allowed

# The top's first global routing runs 30 congestion iterations with
# congestion allowed, and fails if any overflow is left when it ends. With
# 100 iterations and no congestion allowed, the stage never ended with the
# trigger queue's SRAMs in the floorplan: it stopped after 1 h 44 min on 2
# overflows at the spine pins of A2 and A3, whose routing cells have no
# capacity (top-sram-groute-1), or was still iterating after 1 h 35 min
# (top-route-18, top-route-19). A scratch rerun of top-sram-groute-1 with
# these settings ended with no overflow in 49 min. On the later placements
# they did not end either: a router error, GRT-0228, at the spine pins of
# A0 (top-route-20), and a new round of iterations once the router dropped
# the rule of the trunk net clock_east_2 (top-route-22). The overflow is
# read from the router's final congestion report, whose total line must be
# found.
set top_groute_iterations 30
if {[info commands top_global_route_kit] eq ""} {
    rename global_route top_global_route_kit
    proc global_route {args} {
        set i [lsearch -exact $args -congestion_iterations]
        if {$i < 0} {
            return [top_global_route_kit {*}$args]
        }
        lset args [expr {$i + 1}] $::top_groute_iterations
        puts "FLOW global routing with $::top_groute_iterations congestion iterations, congestion allowed"
        utl::teeStringBegin
        set failed [catch {top_global_route_kit {*}$args -allow_congestion -verbose} message]
        set log [utl::teeStringEnd]
        if {$failed} {
            error $message
        }

        # Read the total overflow of the final congestion report
        set final [string last "Final congestion report" $log]
        if {$final < 0} {
            error "global routing printed no final congestion report"
        }
        set overflow ""
        foreach line [split [string range $log $final end] "\n"] {
            if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
                set overflow $total
                break
            }
        }
        if {$overflow eq ""} {
            error "no total line in the final congestion report"
        }
        puts "FLOW global routing overflow: $overflow"
        if {$overflow > 0 || [string match "*GRT-0115*" $log]} {
            error "global routing ended with an overflow of $overflow"
        }
    }
}
