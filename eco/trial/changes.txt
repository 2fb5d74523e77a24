# ============================================================================
# changes.txt  Trial ECO: one load through a spare inverter pair
# ============================================================================

# The facet index of the feature record reaches record_s12[35] through two
# inverters of spare group 169, the free pair nearest the load (79 um),
# so the function stays as it is.
net        eco_trial_inverted
net        eco_trial_restored

connect    spare_g169_inv_3  A  facet_s11\[1\]
connect    spare_g169_inv_3  Y  eco_trial_inverted
connect    spare_g169_inv_1  A  eco_trial_inverted
connect    spare_g169_inv_1  Y  eco_trial_restored

disconnect u_feature_out.record_s12\[35\]$_DFF_P_  D
connect    u_feature_out.record_s12\[35\]$_DFF_P_  D  eco_trial_restored
