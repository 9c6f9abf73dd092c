# Top cells that the timing stage moved: none until it has run
[frozen]
except = []
