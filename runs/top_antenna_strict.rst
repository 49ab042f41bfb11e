Top antennas with a stricter deck
=================================

Run ``top_antenna_strict``, 2026-12-21 22:56 to 2026-12-22 00:21 (5,084 s,
one thread, at lowered priority beside a sign-off call).

Why
---

The partition's abstract carries no antenna values, so neither the router's
antenna check nor sign-off's antenna check can see a top wire that ends on a
gate inside a partition. The top places a diode beside each partition input
and beside each gate that a partition output drives (``flow/top/README.rst``,
section *Routing*). The kit's own antenna deck would also pass most such
nets, because it treats a gate as protected wherever a diode or driver
joins its net, even when that join is made only on a higher metal than the
one being judged. This run judges the merged top GDS with that exemption
taken out.

What was run
------------

The kit's antenna deck, edited on the fly into a scratch folder (nothing of
it is committed): a net's gate ratio on a layer counts as protected only if
a diode larger than 0.16 um2 is joined to it through the layers up to that
one, and the blanket diode-presence exemption is set to zero::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    nice -n 19 klayout -b -r strict.drc -rd input=build/turriff_rhe/final.gds -rd topcell=turriff_rhe \
        -rd report=top.lyrdb -rd threads=1

The three edited lines were compared with ``diff`` against the kit's deck
before the run. The input is the top GDS of the layout that ``signoff_call6``
signed off, built in the working tree at the same commit: its final DEF is
equal by hash to the call's, and its GDS equals the call's record by record
except for the date stamps of the library and structure records (compared
by a short record reader; the two files differ in 2,226 bytes, all of them
dates). The merged GDS holds the four partitions and the SRAMs (6.3 million
Activ polygons).

Result
------

All 31 rule categories of the deck (Ant.a to Ant.i, the metal ratios b and e
and the via ratios d and f of every layer) have 0 items in the report.

The edited deck on a bad input
------------------------------

Before its zero was taken as a result, both decks judged a small probe
layout drawn for the purpose (its generator below, run with the klayout
module; nothing of it is committed). It holds two gates of 0.2 um2, each
with a 100 um2 Metal1 plate on its poly (a ratio of about 500 against 200):
gate A joins no diffusion at all, gate B joins a 4 um2 diffusion only
through Metal2::

    import klayout.db as db
    ly = db.Layout(); ly.dbu = 0.001
    top = ly.create_cell("probe")
    L = lambda l, d=0: ly.layer(l, d)
    ACT, POLY, CONT, M1, V1, M2 = L(1), L(5), L(6), L(8), L(19), L(10)
    def box(layer, x1, y1, x2, y2):
        top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))
    for y0, with_diff in ((0, False), (20, True)):
        box(ACT, 0, y0, 1, y0 + 1)
        box(POLY, 0.4, y0 - 0.5, 0.6, y0 + 1.5)
        box(POLY, 0.2, y0 + 1.5, 0.8, y0 + 2.1)
        box(CONT, 0.42, y0 + 1.72, 0.58, y0 + 1.88)
        box(M1, 0, y0 + 1.6, 100, y0 + 2.6)
        if with_diff:
            box(ACT, 150, y0, 152, y0 + 2)
            box(CONT, 150.92, y0 + 0.92, 151.08, y0 + 1.08)
            box(M1, 150.7, y0 + 0.7, 151.3, y0 + 1.3)
            box(V1, 99.5, y0 + 2.0, 99.69, y0 + 2.19)
            box(V1, 150.9, y0 + 0.9, 151.09, y0 + 1.09)
            box(M2, 99.3, y0 + 1.8, 151.3, y0 + 2.4)
            box(M2, 150.7, y0 + 0.7, 151.3, y0 + 2.4)
    ly.write("probe.gds")

=========================  ===========================  ===========================
Deck                       Ant.b items, Metal1 to        gates flagged
                           TopMetal2
=========================  ===========================  ===========================
kit's antenna deck         1 on each of 7 layers        A only
edited deck                2 on each of 7 layers        A and B
=========================  ===========================  ===========================

So the edit flags the case it is meant to flag, a gate whose only
protection is joined on a higher metal, and the kit's deck passes it.

Not done
--------

- The probe covers Metal1 with a join on Metal2 only; joins on higher
  layers and the via ratios were not probed.
- The partition GDS was not run through it; the partition's own antenna
  repair is judged by the router and by sign-off's antenna check, which see
  every gate inside it.
