# Bad input of the metal slice's comparison with the spare slice (make
# tc_slice_metal-compare-bad): the first NEW segment of the clock net
# clknet_leaf_70_clk, which the change does not touch, taken out
/^    - clknet_leaf_70_clk /,/;$/{
  /^      NEW /{
    x
    /taken/!{
      s/.*/taken/
      x
      d
    }
    x
  }
}
