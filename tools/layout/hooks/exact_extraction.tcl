# laypnr prices most nets quickly unless told otherwise, and which nets it
# prices in full differs from one layout to the next.
lappend extraction_args -exact
