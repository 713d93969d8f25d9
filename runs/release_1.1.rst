Release 1.1
===========

Release 1.1 of ``aitne_xts`` is release 1.0 with the application-tag escape: a sector whose PI carries
the application tag 0xFFFF reports neither code 1 nor code 2 (the interface specification, Status).
It is an ECO on release 1.0's final layout, which was rebuilt from the committed files and compared
with release 1.0 by content first (``runs/14_escape_eco.rst``).

Release 1.1 is not made yet. The ECO stage has not finished detailed routing, and neither
``signoff run --record`` nor ``signoff run --release`` has been run on the ECO layout. The sizes and
SHA-256 of the GDS, netlist and SPEF, the ECO's figures and the release bars' verdict are written here
when they exist.
