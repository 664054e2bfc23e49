# ============================================================================
# make_stamps_date_rule.sed: power grid stage judged by file dates
# ============================================================================
s|^build/%/3_pdn.odb: build/%/stamps/3_pdn.sig$|build/%/3_pdn.odb: build/%/stamps/3_pdn.sig build/%/2_floorplan.odb flow/pdn.tcl|
