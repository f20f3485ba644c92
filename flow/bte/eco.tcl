# bte functional ECOs on the routed base: not in the flow yet

utl::error FLW 40 "the ECO stage is not written yet"
