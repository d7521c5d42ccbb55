# Bad input for the spare check of the floorplan checks: input A of the first
# grid island's first NAND2 in a DEF's NETS taken off its net, the island's
# tie. That island lies far from the metal change, so its pin is unused there
# too:
#   sed -f tests/cases/spare_untied.sed spare.def > untied.def
0,/( spare_[gs]00_nand0 A )/s/( spare_[gs]00_nand0 A ) \{0,1\}//
