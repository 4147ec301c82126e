# ============================================================================
# liberty_fr_bad.sed  Liberty view with one fr_ arc lost, one shifted
# ============================================================================
# fr_valid without its arc from fr_clk
/^    pin("fr_valid") {$/,/^    }$/{
/^      timing() {$/,/^      }$/d
}

# fr_data[3] rising 1 ns or more late at every load
/^    pin("fr_data\[3\]") {$/,/^    }$/{
/^        cell_rise(/,/^        }$/{
/^          values(/s/\([0-9][0-9]*\.[0-9][0-9]*\)/1\1/g
}
}
