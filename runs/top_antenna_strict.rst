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

Not done
--------

- The edited deck was not shown to flag a bad input here: no layout with a
  known antenna fault was run through it. A zero from it therefore shows
  only that no item was written, not that the edit catches what it is meant
  to catch.
- The partition GDS was not run through it; the partition's own antenna
  repair is judged by the router and by sign-off's antenna check, which see
  every gate inside it.
