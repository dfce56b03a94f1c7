port-p5: csa_port views for top-p2
=====================  ========================  ==========================================
figure                 port-p4                   port-p5
=====================  ========================  ==========================================
port_clk WNS (ps)      25.6                      21.7
worst path             event count (Accumulate)  ``upd_ready`` to the eviction queue's count
cells                  20,066                    20,113
area (um2)             3,208.7                   3,211.7
=====================  ========================  ==========================================

Not run: clock tree, routing, hold and extraction. The other clocks' figures of this run were not kept.
