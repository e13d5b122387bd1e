# ============================================================================
# l2p_slice.budgets.tcl : the slice's port budgets, both versions
# ============================================================================
# Times in ps, from the mean clock arrival at the slice's registers, as
# {max min} for each port group. The slice's functional SDC and the project's
# flat timing script read this file.
#
# Version 1 (design plan, section 7.1) is derived from the spine register beside
# the slice. Version 2 (design plan, section 7.2) is the single rebudget, from
# flat timing of the routed top with all four routed slice instances and their
# extracted parasitics. Version 2 is in force; L2P_BUDGETS=1 selects version 1.

set budget_versions {
  1 {
    req_valid {400 20}
    req       {400 20}
    dir_fill  {400 20}
    ctl_in    {400 20}
    rsp       {400 0}
    dir_axi   {400 0}
    ctl_out   {400 0}
  }
  2 {
    req_valid {351 6}
    req       {575 17}
    dir_fill  {616 6}
    ctl_in    {460 -4}
    rsp       {576 -48}
    dir_axi   {554 -40}
    ctl_out   {532 -51}
  }
}
set budget_version [expr {[info exists ::env(L2P_BUDGETS)] ? $::env(L2P_BUDGETS) : 2}]

# How version 2 was set, per group, from the worst port of the worst copy:
# - max: midway between the outside's delay at SS in flat timing and what the
#   slice leaves for it (400 ps plus the group's worst setup slack in the
#   slice's own timing under version 1);
# - min: midway between the outside's earliest change at FF in flat timing and
#   the slice's own need (for inputs 20 ps less the worst hold slack, for
#   outputs the worst hold slack negated). Where the outside needs more than the
#   slice gives (dir_axi: wt_data, wt_addr and ar_addr), the budget is the
#   slice's need and the top is left to meet it.
# req_valid has a group of its own: it feeds the input stage's clock gates and
# leaves the slice only 411 ps, where the rest of the request leaves 616.

# Port groups by name. Test, reset and scan ports are in no group; they keep
# 400 ps and the version 1 minimum.
set budget_ports {
  req_valid {input  {req_valid}}
  req       {input  {req_update req_ns* req_tag* req_page* req_ppa*}}
  dir_fill  {input  {dir_rsp_* fill_*}}
  ctl_in    {input  {rsp_credit dir_req_credit ar_credit wt_credit wt_done_* inval_start inval_by_ns* inval_ns*}}
  rsp       {output {rsp_valid rsp_data*}}
  dir_axi   {output {dir_req_valid dir_req_id* dir_req_ns* dir_req_segment* ar_* wt_valid wt_addr* wt_data*}}
  ctl_out   {output {req_credit inval_busy idle evt_*}}
}
