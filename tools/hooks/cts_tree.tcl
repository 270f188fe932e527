# Slew and skew bounds of laypnr's tree builder, which spends skew on timing
# unless -max_skew bounds it.
lappend ::tree_options -max_slew $::clock_slew -max_skew $::clock_skew
