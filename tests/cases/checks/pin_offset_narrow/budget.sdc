# ---------------------------------------------------------------
# budget.sdc  Pin offset budget narrower than the top's offset
# ---------------------------------------------------------------
#   corner   early    late (ps)
set ring_pin_offset {
    SS      {125.0   160.0}
    TT      { 85.0   123.0}
    FF      { 66.0    99.0}
}
