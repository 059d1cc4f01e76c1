# the two partition segments of chain 5 swapped, each with its clock and flop count
/^     - u_partition0 segment 5 (/{
N
s/\n       / /
s/u_partition0 segment 5 (\([^)]*\)) > \(negative-level latch ([^)]*)\) > u_partition4 segment 5 (\([^)]*\))/u_partition4 segment 5 (\3) > \2 > u_partition0 segment 5 (\1)/
}
