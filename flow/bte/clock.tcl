# bte clock tree: not in the flow yet

utl::error FLW 30 "the clock tree stage is not written yet"
