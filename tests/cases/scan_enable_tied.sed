# the scan enable of the first scan flop tied low, so that it captures D while the chain shifts
/^ *SDFH/,/;$/{
  /\.SE(/{
    x
    /tied/{
      x
      b
    }
    s/.*/tied/
    x
    s/\.SE([^)]*)/.SE(1'b0)/
  }
}
