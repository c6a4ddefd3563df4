# Move the first source point of the bump table to x = 0 um, where no strap runs
0,/^  \["M9", /s/^  \["M9", [0-9.]*, /  ["M9", 0.000, /
