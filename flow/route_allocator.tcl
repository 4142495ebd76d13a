# Detailed routing must run on jemalloc (flow/config.mk preloads it). The dynamic loader only warns when a
# preloaded library is missing and goes on with the C library's allocator, so this step stops unless the
# library is mapped into this process.

set channel [open /proc/self/maps]
set maps [read $channel]
close $channel
set preload [expr {[info exists ::env(LD_PRELOAD)] ? $::env(LD_PRELOAD) : ""}]
if {![regexp {\S*libjemalloc\S*} $maps library]} {
    error "route_allocator: jemalloc is not loaded in this process (LD_PRELOAD '$preload');\
        install Debian's libjemalloc2"
}
puts "route_allocator: $library"
