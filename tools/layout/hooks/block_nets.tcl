# laypnr's repair buffers nets into and over hardened blocks against
# crosstalk, which no limit asks for. On the top's first global route that
# took 9,900 buffers. The setting is kept in the database, so every later
# stage of the level follows it.
set_signoff_parts -noise_cures 0
