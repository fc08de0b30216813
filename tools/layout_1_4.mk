# Layout steps of release 1.4 that differ from 1.2's, included by release_1_4.mk

LAYOUT_TOOL_FILES_1_4 = tools/layout_1_4.mk tools/detail_route_1_4.tcl
LAYOUT_HOOKS_1_4      = POST_DETAIL_ROUTE_TCL=$(abspath tools/detail_route_1_4.tcl)
