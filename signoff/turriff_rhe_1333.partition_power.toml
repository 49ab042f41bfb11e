# Partition power at the top for the DDR3-1333 grade. make signoff-1333 writes it with
# flow/power_sources.py from the report of the partition's rhe_channel_1333 run. No such run has
# been made yet, so it names no power: until then the top's IR model at this grade has no
# partition figure of its own, and only the partition's Liberty view counts.
[power]
