First clock tree and routing of cfe_port
========================================

``cfe_port`` was taken from placement through its clock trees and global routing with the back-end
scripts of commit 69c4746 (``make cfe_port-grt THREADS=8``). The partition's RTL is unchanged since its first
commit, so these figures hold for the current partition.

=====================  ==============  ==============
figure                 clock tree      global route
=====================  ==============  ==============
core_clk WNS (SS)      +56.0 ps        +53.6 ps
core_clk hold          +3.8 ps         +6.4 ps
rx_clk WNS (SS)        +188.8 ps       +188.5 ps
rx_clk hold            +5.2 ps         +5.4 ps
overflow                               0
=====================  ==============  ==============

Clock latency after global routing::

  core_clk  SS  178.5 to 237.2 ps, skew 58.7 ps
  core_clk  FF  121.6 to 170.2 ps, skew 48.6 ps
  rx_clk    SS   59.7 to 172.2 ps
  rx_clk    FF   33.4 to 131.2 ps

The capture-skew estimate of the clock-tree stage, the spread of data pin-to-D less rx_clk pin-to-CK over
the 18 inputs, was 4.5 ps at SS and 3.0 ps at FF against the specification's 40 ps. The rx insertion stays
under 350 ps at both corners. The partition tree's core_clk insertion of about 240 ps at SS leaves the top
room to balance its branch to the partition pins against the 595 ps limit.

Detailed routing did not converge. The first attempt was stopped after its fifth optimization pass with about
360 violations, after 97 minutes on 4 threads. A second attempt from the same global route stood at 425
violations in its fourth pass when the session's runs ended. The violations have not been classified yet, so
the next step is to read the router's violation report by layer and rule before changing the global-route
layer adjustments or the placement density.

Not run: detailed routing to completion, fill, GDS, the partition's views, the top's clock tree, and any
sign-off check on a routed database.
