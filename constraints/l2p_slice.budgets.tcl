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
    req       {400 20}
    dir_fill  {400 20}
    ctl_in    {400 20}
    rsp       {400 0}
    dir_axi   {400 0}
    ctl_out   {400 0}
  }
  2 {
    req       {unset unset}
    dir_fill  {unset unset}
    ctl_in    {unset unset}
    rsp       {unset unset}
    dir_axi   {unset unset}
    ctl_out   {unset unset}
  }
}
set budget_version [expr {[info exists ::env(L2P_BUDGETS)] ? $::env(L2P_BUDGETS) : 1}]

# Port groups by name. Test, reset and scan ports are in no group; they keep
# 400 ps and the version 1 minimum.
set budget_ports {
  req       {input  {req_valid req_update req_ns* req_tag* req_page* req_ppa*}}
  dir_fill  {input  {dir_rsp_* fill_*}}
  ctl_in    {input  {rsp_credit dir_req_credit ar_credit wt_credit wt_done_* inval_start inval_by_ns* inval_ns*}}
  rsp       {output {rsp_valid rsp_data*}}
  dir_axi   {output {dir_req_valid dir_req_id* dir_req_ns* dir_req_segment* ar_* wt_valid wt_addr* wt_data*}}
  ctl_out   {output {req_credit inval_busy idle evt_*}}
}
