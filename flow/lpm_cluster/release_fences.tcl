# The fences shape global placement only. They are removed before repair,
# because a fence keeps out every other cell and the buffers of the long
# wires must sit next to the hub registers that they serve.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
