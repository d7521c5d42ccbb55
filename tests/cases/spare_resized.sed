# Bad input for the spare check of the floorplan checks: the first spare NAND2
# in a DEF's COMPONENTS resized in place, x1 to x2 or x2 to x1:
#   sed -f tests/cases/spare_resized.sed spare.def > resized.def
0,/^ *- spare_[^ ]* NAND2x[12]_/{
  s/^\( *- spare_[^ ]* NAND2x\)1_/\12_/
  t
  s/^\( *- spare_[^ ]* NAND2x\)2_/\11_/
}
