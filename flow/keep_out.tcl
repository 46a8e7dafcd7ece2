# Keep-out removal ahead of detailed placement
# The logic keep-out at the east end of the core has kept the global placer
# west of it. The detailed placer counts the tap cells under it as off their
# rows, so it comes out here, and later buffers stand by the nets they serve.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != 1} {
    utl::error FLW 995 "Expected one logic keep-out, found $removed"
}
