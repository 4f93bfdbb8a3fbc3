Top placement with scan chains
==============================

With the back end's scan stage in the flow, the top's clk domain held 9,291
scan flops, and the five core chains of the first port list would have held
1,859 each, over the limit of 1,500 (the scan stage stopped). The top's scan
ports were widened to 32: seven core chains of about 1,330 flops and one
ring chain of 167, and chains 0 to 23 run through the banks.

Placed again (``make place-top`` with the banks' placed views), the top
failed on scan paths in functional mode::

    -119.7 4 u_bank3/scan_out[5] scan_out[23]
     -51.7 5 scan_in[21] u_bank3/scan_in[3]

These paths carry no data in functional mode, but the top's scan pins took
450 ps on each side and the banks' own scan ports another 450, which left
nothing for the wire from bank 3 to the west edge. The top's scan pins now
take 100 ps in functional mode (the sign-off configuration says the same).

======================  =================  =================
Figure                  450 ps scan pins   100 ps scan pins
======================  =================  =================
Global place WNS (ps)   -68.1              -8.2
Detail place WNS (ps)   -119.7             0 (worst +81.0)
Detail place TNS (ps)   -784.9             0
Hold, ideal (ps)        +12.0              +11.9
Cells                   24,040             24,054
SLVT share              2.1%               2.9%
======================  =================  =================

The worst paths are now the fill bus to bank 0 (+81.0 ps) and the front
end's level offset (+89.2 ps, depth 18). 1,252 nets cross the strip's
center against 3,468 tracks. Not run: the top's clock trees, routing and
sign-off.
