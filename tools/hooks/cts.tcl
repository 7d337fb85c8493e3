# laypnr bounds the skew of its trees only when told, and spends it on timing otherwise.
lappend cts_options -max_skew $clock_skew_bound
