# The timing groups of cell_ready dropped, as from a view written without the partition's own timing
/pin("cell_ready")/,/^    }$/{/timing() {/,/^      }$/d}
