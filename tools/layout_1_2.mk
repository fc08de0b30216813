# Layout steps of release 1.2 that differ from 1.0's, included by release_1_2.mk

LAYOUT_TOOL_FILES_1_2 = tools/layout_1_2.mk tools/detail_route_1_2.tcl
LAYOUT_HOOKS_1_2      = POST_DETAIL_ROUTE_TCL=$(abspath tools/detail_route_1_2.tcl)
