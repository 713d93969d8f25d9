Release 1.0
===========

Release 1.0 of ``aitne_xts`` is the final layout of run 13 (``runs/13_routing_4.rst``). The release
bars were applied by ``signoff run signoff/aitne_xts.toml -j 14 --release --out build/signoff_release``
on the working tree of commit ``98f151c`` (the commit that records run 13; its flow scripts are those
of ``0cf6103``, which built the layout), after the recorded run::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS aitne_xts: 31 passed; not applicable: frozen, antenna, levels

The recorded run of the same layout (``signoff run --record``) ended ``SIGNOFF PASS`` with 30 checks
passed, and the pending list is empty. The own checks of the final layout (floorplan, scan shift,
four-state reset, clock tree) pass; their figures are in the run record.

Delivered views
---------------

Built by ``make views`` from the final layout. The small views are committed in ``views/`` and equal
the ones built (the ``rebuilt`` check, 7 of 7). Size in bytes and SHA-256 of the others, as written
to ``build/views/checksums.txt``::

   aitne_xts.gds 191459240 bdd9a594fdcb74d1fd87327da1d160ccf9154aef511cc46cb5fa02f4a9781d3e
   aitne_xts.v 13985554 4160dc1a5767c9b151f2a9533c61f65a8bbe8196238b23d25610efa23a6c9354
   aitne_xts.spef 213221237 1aeb5374b1aed5de21b98bae8300bca95b9a66c57e902405e936f09aac958655

The constraints by mode are ``constraints/func.sdc`` and ``constraints/shift.sdc`` (and their copies
in ``views/``), the key-store memory map is ``doc/key_store_map.rst``, and the integration notes are
``doc/integration.rst``.

How it was built
----------------

The databases from synthesis to the clock tree are those of run 12 (flow of ``a1b8a2b``), reused
because their inputs' content did not change; global routing, detailed routing, the ECO stage, the
final database, the GDS and the views were built in run 13. A rebuild from a clean checkout
(``make signoff``) runs every stage again from the committed files; it was not run in this form for
the release, so the checksums above are those of run 13's build, and a rebuild at other thread counts
may differ in routing.
