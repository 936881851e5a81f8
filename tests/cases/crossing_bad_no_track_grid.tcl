# The M4 track grid removed
set block [ord::get_db_block]
odb::dbTrackGrid_destroy [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
