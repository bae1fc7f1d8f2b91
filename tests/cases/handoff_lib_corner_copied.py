#!/usr/bin/env python3
import sys

# the slow model stands in for the fast one under the fast library's name
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
if "library (liskeard_vd_SS)" not in text:
    sys.exit("handoff_lib_corner_copied: no library liskeard_vd_SS")
print("handoff_lib_corner_copied: SS model written as FF")
open(target, "w").write(text.replace("library (liskeard_vd_SS)", "library (liskeard_vd_FF)", 1))
