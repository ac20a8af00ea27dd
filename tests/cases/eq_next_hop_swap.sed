# nets only, so the result flops keep their names
s/\([ (]\)res_next_hop\[0\]\([ );]\)/\1res_next_hop[swap]\2/g
s/\([ (]\)res_next_hop\[1\]\([ );]\)/\1res_next_hop[0]\2/g
s/\([ (]\)res_next_hop\[swap\]\([ );]\)/\1res_next_hop[1]\2/g
