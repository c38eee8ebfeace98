/* An SRAM view with no cell leakage figure, which the power-view copy must refuse */
library(bad_sram) {
    cell(bad_sram) {
        pin(clk) {
            direction : input;
            internal_power(){
                rise_power(scalar) {
                    values ("1.0")
                }
            }
        }
    }
}
