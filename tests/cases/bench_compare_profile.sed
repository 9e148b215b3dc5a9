# The first z choice of the first profile expectation with a found line, made another value
0,/^TRACE profile .* z [0-9]/s/ z \([0-9]\)/ z 9\1/
