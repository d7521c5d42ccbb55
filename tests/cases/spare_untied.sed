# Bad input for the spare check of the floorplan checks: the first spare gate
# input A in a DEF's NETS taken off its net, the island's tie:
#   sed -f tests/cases/spare_untied.sed spare.def > untied.def
0,/( spare_[^ ]* A )/s/( spare_[^ ]* A ) \{0,1\}//
